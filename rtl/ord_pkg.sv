// Sitar-ORD common definitions

package ord_pkg;

  // widths
  localparam int DescWidth = 112;
  localparam int TokenWidth = 12;
  localparam int EgressWidth = 3;
  localparam int EnqWidth = TokenWidth + DescWidth;
  localparam int WordWidth = 128;
  localparam int Egresses = 8;
  localparam int Ports = 4;

  // descriptor fields
  localparam int ClassMsb = 111;
  localparam int IdRoutedBit = 109;
  localparam int AddrLsb = 44;
  localparam int AddrMsb = 107;

  // class codes
  localparam logic [1:0] ClassPosted = 2'b00;
  localparam logic [1:0] ClassNonPosted = 2'b01;
  localparam logic [1:0] ClassCompletion = 2'b10;

  function automatic logic [1:0] desc_class(input logic [DescWidth-1:0] desc);
    return desc[ClassMsb -: 2];
  endfunction

  function automatic logic desc_is_posted(input logic [DescWidth-1:0] desc);
    return desc[ClassMsb -: 2] == ClassPosted;
  endfunction

  function automatic logic desc_is_completion(input logic [DescWidth-1:0] desc);
    return desc[ClassMsb -: 2] == ClassCompletion;
  endfunction

  // Class 11 is reserved and travels as a non-posted request.
  function automatic logic desc_is_nonposted(input logic [DescWidth-1:0] desc);
    return desc[ClassMsb - 1];
  endfunction

  function automatic logic desc_id_routed(input logic [DescWidth-1:0] desc);
    return desc[IdRoutedBit];
  endfunction

  function automatic logic [63:0] desc_address(input logic [DescWidth-1:0] desc);
    return desc[AddrMsb:AddrLsb];
  endfunction

  function automatic logic [43:0] desc_megabyte(input logic [DescWidth-1:0] desc);
    return desc[AddrMsb:AddrLsb+20];
  endfunction

  function automatic logic [7:0] desc_bus(input logic [DescWidth-1:0] desc);
    return desc[AddrLsb+15:AddrLsb+8];
  endfunction

endpackage
