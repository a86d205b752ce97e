// Window and control copies

module ord_window_copy (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              cfg_valid,
  input  logic [5:0]        cfg_addr,
  input  logic [31:0]       cfg_data,

  output logic [8*44-1:0]   window_base,
  output logic [8*44-1:0]   window_limit,
  output logic [7:0]        window_enable,
  output logic [8*8-1:0]    bus_base,
  output logic [8*8-1:0]    bus_limit,
  output logic [7:0]        bus_enable,
  output logic [2:0]        station,
  output logic [2:0]        default_egress
);

  localparam int Words = 41;
  localparam int CtrlWord = 40;

  logic [Words-1:0] word_enable;
  logic [Words-1:0] word_clk;

  // Open a word's clock for its write, and for every word during reset
  for (genvar k = 0; k < Words; k++) begin : g_word
    assign word_enable[k] = !rst_n || (cfg_valid && cfg_addr == 6'(k));

    ord_icg u_icg (
      .clk(core_clk),
      .enable(word_enable[k]),
      .test_enable(test_mode),
      .gated_clk(word_clk[k])
    );
  end

  // Store address windows
  for (genvar w = 0; w < 8; w++) begin : g_window
    logic [31:0] base_low;
    logic [11:0] base_high;
    logic [31:0] limit_low;
    logic [11:0] limit_high;
    logic        enable;

    always_ff @(posedge word_clk[4*w]) begin
      if (!rst_n) begin
        base_low <= '0;
      end else begin
        base_low <= cfg_data;
      end
    end

    always_ff @(posedge word_clk[4*w+1]) begin
      if (!rst_n) begin
        base_high <= '0;
        enable <= 1'b0;
      end else begin
        base_high <= cfg_data[11:0];
        enable <= cfg_data[31];
      end
    end

    always_ff @(posedge word_clk[4*w+2]) begin
      if (!rst_n) begin
        limit_low <= '0;
      end else begin
        limit_low <= cfg_data;
      end
    end

    always_ff @(posedge word_clk[4*w+3]) begin
      if (!rst_n) begin
        limit_high <= '0;
      end else begin
        limit_high <= cfg_data[11:0];
      end
    end

    assign window_base[44*w +: 44] = {base_high, base_low};
    assign window_limit[44*w +: 44] = {limit_high, limit_low};
    assign window_enable[w] = enable;
  end

  // Store bus ranges
  for (genvar w = 0; w < 8; w++) begin : g_bus
    logic [7:0] base;
    logic [7:0] limit;
    logic       enable;

    always_ff @(posedge word_clk[32+w]) begin
      if (!rst_n) begin
        base <= '0;
        limit <= '0;
        enable <= 1'b0;
      end else begin
        base <= cfg_data[7:0];
        limit <= cfg_data[15:8];
        enable <= cfg_data[31];
      end
    end

    assign bus_base[8*w +: 8] = base;
    assign bus_limit[8*w +: 8] = limit;
    assign bus_enable[w] = enable;
  end

  // Store station and default egress
  always_ff @(posedge word_clk[CtrlWord]) begin
    if (!rst_n) begin
      station <= '0;
      default_egress <= '0;
    end else begin
      station <= cfg_data[2:0];
      default_egress <= cfg_data[6:4];
    end
  end

endmodule
