// Posted queue and scheduler lane

module ord_posted_queue
  import ord_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [2:0]           station,
  input  logic                 push_valid,
  input  logic [WordWidth-1:0] push_word,
  output logic                 pop,
  output logic                 sched_req,
  input  logic                 sched_gnt,
  output logic                 sched_valid,
  output logic [DescWidth-1:0] sched_data,
  output logic [2:0]           sched_src,
  output logic                 sched_perr,
  output logic                 dep_fire,
  output logic [1:0]           dep_ingress,
  output logic [11:0]          dep_token,
  output logic                 perr_a,
  output logic                 perr_b,
  output logic                 gnt_err,
  output logic                 stopped
);

  logic                 write_valid;
  logic [WordWidth-1:0] write_word;
  logic [6:0]           write_pointer;
  logic [6:0]           head_pointer;
  logic [6:0]           head_after;
  logic [7:0]           held;
  logic                 grant;
  logic                 request_before;
  logic [6:0]           read_address;
  logic                 read_enable;
  logic [63:0]          read_low;
  logic [63:0]          read_high;
  logic [WordWidth-1:0] head_word;
  logic                 parity_a_error;
  logic                 parity_b_error;
  logic [1:0]           claims;
  logic                 ask;
  logic                 data_clk;

  // capture the crossbar word beside the macros
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_word <= push_word;
  end

  // count words from the write stage to the pop
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      held <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (push_valid && !grant) begin
        held <= held + 8'd1;
      end else if (grant && !push_valid) begin
        held <= held - 8'd1;
      end
    end
  end

  // Keep the head and the one after it in registers, so that the grant
  // register only selects the read address, which the early macro clock needs.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_pointer <= 7'd0;
      head_after <= 7'd1;
    end else if (grant) begin
      head_pointer <= head_after;
      head_after <= head_after + 7'd1;
    end
  end

  // read the next head whenever a word is held
  assign read_address = grant ? head_after : head_pointer;
  assign read_enable = held != 8'd0;

  ord_sram_128x64 u_sram_a (
    .clk(core_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_low),
    .write_enable(write_valid),
    .write_address(write_pointer),
    .write_data(write_word[63:0])
  );

  ord_sram_128x64 u_sram_b (
    .clk(core_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_high),
    .write_enable(write_valid),
    .write_address(write_pointer),
    .write_data(write_word[127:64])
  );

  // A word is requested from the write stage on, so its first grant reaches
  // the grant register two edges after its write. The undefined read of a
  // same-edge collision is therefore never taken, and no forwarding is needed.
  assign head_word = {read_high, read_low};
  assign parity_a_error = ^head_word[63:0];
  assign parity_b_error = ^head_word[127:64];

  // take a grant only for the request of the cycle before
  always_ff @(posedge core_clk) begin
    request_before <= sched_req;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      gnt_err <= 1'b0;
    end else begin
      grant <= sched_gnt && request_before;
      gnt_err <= sched_gnt && !request_before;
    end
  end

  // ask while a word is left over after every grant that can still come
  assign claims = {1'b0, grant} + {1'b0, request_before} + {1'b0, sched_req};
  assign ask = held > {6'd0, claims};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sched_req <= 1'b0;
    end else begin
      sched_req <= ask && !stopped && !(grant && parity_b_error);
    end
  end

  // report the departure to the scoreboard
  assign dep_fire = grant && !parity_b_error;
  assign dep_ingress = head_word[126:125];
  assign dep_token = head_word[124:113];

  // load the descriptor-out registers on a grant
  ord_icg u_data_icg (
    .clk(core_clk),
    .enable(grant),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    sched_data <= {head_word[112:64], head_word[62:0]};
    sched_src <= station + {1'b0, head_word[126:125]};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sched_valid <= 1'b0;
      sched_perr <= 1'b0;
      pop <= 1'b0;
    end else begin
      sched_valid <= grant;
      sched_perr <= grant && (parity_a_error || parity_b_error);
      pop <= grant;
    end
  end

  // flag parity errors and stop the lane after one in SRAM B
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      perr_a <= 1'b0;
      perr_b <= 1'b0;
      stopped <= 1'b0;
    end else begin
      perr_a <= grant && parity_a_error;
      perr_b <= grant && parity_b_error;
      stopped <= stopped || (grant && parity_b_error);
    end
  end

endmodule
