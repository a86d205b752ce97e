// APB bridge

module ord_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam int ApbHold = 4;
  localparam int CoreHold = 40;

  logic core_rst_seen_n;
  logic apb_rst_seen_n;
  logic apb_closed;
  logic apb_clear;
  logic core_closed;
  logic core_clear;
  logic request_toggle;
  logic request_seen;
  logic acknowledge_toggle;
  logic acknowledge_seen;
  logic busy;
  logic waited;
  logic failed;
  logic start;

  // carry each reset into the other domain
  ord_sync2 u_core_reset_sync (
    .clk(pclk),
    .d(core_rst_n),
    .q(core_rst_seen_n)
  );

  ord_sync2 u_apb_reset_sync (
    .clk(core_clk),
    .d(apb_rst_n),
    .q(apb_rst_seen_n)
  );

  // close each side while either is in reset
  ord_closure #(
    .HOLD(ApbHold)
  ) u_apb_closure (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .other_rst_n(core_rst_seen_n),
    .closed(apb_closed),
    .clear(apb_clear)
  );

  ord_closure #(
    .HOLD(CoreHold)
  ) u_core_closure (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .other_rst_n(apb_rst_seen_n),
    .closed(core_closed),
    .clear(core_clear)
  );

  // start a crossing in the setup phase of an open side
  assign start = !busy && apb_psel && !apb_penable && !apb_closed;

  always_ff @(posedge pclk) begin
    if (start) begin
      access_write <= apb_pwrite;
      access_address <= apb_paddr;
      access_data <= apb_pwdata;
    end
  end

  // The request toggle is cleared by the closure and not by the reset, so
  // that it never changes before the core side has closed.
  always_ff @(posedge pclk) begin
    if (apb_clear) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  ord_sync2 u_request_sync (
    .clk(core_clk),
    .d(request_toggle),
    .q(request_seen)
  );

  // perform the access once per request toggle
  assign access = !core_closed && (request_seen != acknowledge_toggle);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (access) begin
      acknowledge_toggle <= request_seen;
    end
  end

  ord_sync2 u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge_toggle),
    .q(acknowledge_seen)
  );

  // answer after two wait states at least, with an error while closed
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      waited <= 1'b0;
      failed <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (apb_pready) begin
        busy <= 1'b0;
      end else if (!busy) begin
        if (apb_psel) begin
          busy <= 1'b1;
          waited <= 1'b0;
          failed <= apb_closed || apb_penable;
        end
      end else begin
        waited <= 1'b1;
        if (waited && (failed || apb_closed)) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (waited && acknowledge_seen == request_toggle) begin
          apb_pready <= 1'b1;
          apb_pslverr <= read_error;
          apb_prdata <= read_data;
        end
      end
    end
  end

endmodule
