// ============================================================================
// tmc_score.sv : stub cost and best stub of each station
// ============================================================================

module tmc_score
  import tmc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Residuals, cycle 7
  input  logic                                in_valid,
  input  logic [4:0]                          in_slot,
  input  logic [1:0]                          in_bank,
  input  logic                                in_tq_ok,
  input  logic [SLOTS-1:0]                    in_window,
  input  logic [SLOTS-1:0][7:0]               adphi,
  input  logic [STATIONS-1:0][5:0]            rsig,

  // Station terms, cycle 9
  output logic                                out_valid,
  output logic [4:0]                          out_slot,
  output logic [1:0]                          out_bank,
  output logic                                out_tq_ok,
  output logic [SLOTS-1:0]                    best,
  output logic [STATIONS-1:0][7:0]            term
);

  localparam int S = STUBS_PER_STATION;

  // Cost
  logic                       s8_valid;
  logic [4:0]                 s8_slot;
  logic [1:0]                 s8_bank;
  logic                       s8_tq_ok;
  logic [SLOTS-1:0]           s8_window;
  logic [SLOTS-1:0][7:0]      s8_cost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_slot   <= in_slot;
    s8_bank   <= in_bank;
    s8_tq_ok  <= in_tq_ok;
    s8_window <= in_window;
  end

  for (genvar m = 0; m < SLOTS; m++) begin : g_cost
    logic [13:0] product;
    logic [8:0]  scaled;

    assign product = adphi[m] * rsig[m / S];
    assign scaled  = 9'(product >> 5);

    always_ff @(posedge clk) begin
      s8_cost[m] <= scaled[8] ? 8'hff : scaled[7:0];
    end
  end

  // Best stub per station, lowest slot on equal cost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_slot  <= s8_slot;
    out_bank  <= s8_bank;
    out_tq_ok <= s8_tq_ok;
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    logic [S-1:0] wins;
    logic [7:0]   best_term;

    always_comb begin
      for (int j = 0; j < S; j++) begin
        wins[j] = s8_window[S*s + j];
        for (int k = 0; k < S; k++) begin
          if (k < j) begin
            wins[j] = wins[j] && (!s8_window[S*s + k] || (s8_cost[S*s + j] < s8_cost[S*s + k]));
          end else if (k > j) begin
            wins[j] = wins[j] && (!s8_window[S*s + k] || (s8_cost[S*s + j] <= s8_cost[S*s + k]));
          end
        end
      end
    end

    // The term is 255 less the cost, which is the complement of the cost
    always_comb begin
      best_term = 8'd0;
      for (int j = 0; j < S; j++) begin
        best_term = best_term | ({8{wins[j]}} & ~s8_cost[S*s + j]);
      end
    end

    always_ff @(posedge clk) begin
      best[S*s +: S] <= wins;
      term[s]        <= best_term;
    end
  end

endmodule
