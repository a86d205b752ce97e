// Outstanding-write scoreboard

module ord_scoreboard
  import ord_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   enq_fire,
  input  logic [11:0]  enq_egress,
  input  logic [7:0]   dep_fire,
  input  logic [15:0]  dep_ingress,
  input  logic [95:0]  dep_token,
  output logic [383:0] dep_token_out,
  output logic [31:0]  dep_valid_out,
  output logic [255:0] count_out,
  output logic [7:0]   token_err
);

  localparam int Pairs = Ports * Egresses;

  logic [Pairs-1:0][7:0]               count;
  logic [Pairs-1:0][TokenWidth-1:0]    departed;
  logic [Pairs-1:0]                    departed_valid;
  logic [Pairs-1:0]                    arrive;
  logic [Pairs-1:0]                    depart;
  logic [Pairs-1:0][TokenWidth-1:0]    upcoming;
  logic [Egresses-1:0]                 check;
  logic [95:0]                         stored;
  logic [15:0]                         check_ingress;
  logic [Pairs-1:0]                    mismatch;

  // decode arrivals and departures per ingress and egress
  always_comb begin
    for (int port = 0; port < Ports; port++) begin
      for (int egress = 0; egress < Egresses; egress++) begin
        arrive[Egresses*port + egress] = enq_fire[port] && (enq_egress[3*port +: 3] == 3'(egress));
        depart[Egresses*port + egress] = dep_fire[egress] && (dep_ingress[2*egress +: 2] == 2'(port));
      end
    end
  end

  // Step the counts and departed tokens. Each pair keeps the token that its
  // next departure will carry, so that a departure only loads registers and
  // no adder follows the ingress read from the macro.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
      departed <= '0;
      departed_valid <= '0;
      upcoming <= '0;
    end else begin
      for (int pair = 0; pair < Pairs; pair++) begin
        if (arrive[pair] && !depart[pair]) begin
          count[pair] <= count[pair] + 8'd1;
        end else if (depart[pair] && !arrive[pair]) begin
          count[pair] <= count[pair] - 8'd1;
        end
        if (depart[pair]) begin
          departed[pair] <= upcoming[pair];
          departed_valid[pair] <= 1'b1;
          upcoming[pair] <= upcoming[pair] + 12'd1;
        end
      end
    end
  end

  // hold each departure for the token check
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      check <= '0;
    end else begin
      check <= dep_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    stored <= dep_token;
    check_ingress <= dep_ingress;
  end

  // The stored token is compared a cycle late, with the departed token that
  // its own departure wrote, to keep the macro read out of the check. Each
  // pair flags its own mismatch, and the lane's flag follows a cycle later,
  // so that no path runs from a pair's registers across the die and back.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mismatch <= '0;
      token_err <= '0;
    end else begin
      for (int pair = 0; pair < Pairs; pair++) begin
        mismatch[pair] <= check[pair % Egresses] && (check_ingress[2*(pair % Egresses) +: 2] == 2'(pair / Egresses))
                          && (stored[TokenWidth*(pair % Egresses) +: TokenWidth] != departed[pair]);
      end
      for (int egress = 0; egress < Egresses; egress++) begin
        token_err[egress] <= mismatch[egress] || mismatch[Egresses + egress] || mismatch[2*Egresses + egress] || mismatch[3*Egresses + egress];
      end
    end
  end

  // drive the registers straight to the partitions
  assign count_out = count;
  assign dep_token_out = departed;
  assign dep_valid_out = departed_valid;

endmodule
