// ============================================================================
// tmc_resolve.sv : stub ownership, survival and cancellation
// ============================================================================

module tmc_resolve
  import tmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Crossing phase strobes
  input  logic                                  restart,
  input  logic                                  export_now,
  input  logic                                  tally,

  // Candidate, cycle 9
  input  logic [4:0]                            slot,
  input  logic                                  candidate,
  input  logic [QUALITY_BITS-1:0]               quality,
  input  logic [SLOTS-1:0]                      best,

  // Duplicate exchange
  output logic [SLOTS-1:0]                      dup_owned,
  output logic [SLOTS-1:0][QUALITY_BITS-1:0]    dup_quality,
  input  logic [SLOTS-1:0]                      dup_cancel,

  // Survivors after cancellation
  output logic [TRACKS-1:0]                     survivors,
  output logic [4:0]                            cand_count
);

  // Ownership table
  // The crossing restarts in the cycle of its first ownership update, so the
  // old owners are masked here and cleared at the same edge.
  logic [SLOTS-1:0]                    owned;
  logic [SLOTS-1:0]                    owned_now;
  logic [SLOTS-1:0][4:0]               owner;
  logic [SLOTS-1:0][QUALITY_BITS-1:0]  owner_quality;
  logic [SLOTS-1:0]                    beats;
  logic [SLOTS-1:0]                    take;
  logic [SLOTS-1:0]                    steal;

  assign owned_now = owned & ~{SLOTS{restart}};

  for (genvar m = 0; m < SLOTS; m++) begin : g_owner
    logic owner_clk;

    assign beats[m] = !owned_now[m] || (owner_quality[m] < quality);
    assign take[m]  = candidate && best[m] && beats[m];
    assign steal[m] = take[m] && owned_now[m];

    tmc_clock_gate u_gate (
      .clk       (clk),
      .enable    (take[m]),
      .scan_en   (scan_en),
      .gated_clk (owner_clk)
    );

    logic [4:0]              stored_owner;
    logic [QUALITY_BITS-1:0] stored_quality;

    always_ff @(posedge owner_clk) begin
      stored_owner   <= slot;
      stored_quality <= quality;
    end

    assign owner[m]         = stored_owner;
    assign owner_quality[m] = stored_quality;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= '0;
    end else begin
      owned <= owned_now | take;
    end
  end

  assign dup_quality = owner_quality;

  // Survival
  // A candidate is alive while it owns every stub it matched: it starts alive
  // only if it took them all, and dies when a later track takes one.
  logic [TRACKS-1:0] alive;
  logic [TRACKS-1:0] robbed;
  logic              keeps_all;

  assign keeps_all = candidate && !(|(best & ~beats));

  always_comb begin
    for (int u = 0; u < TRACKS; u++) begin
      robbed[u] = 1'b0;
      for (int m = 0; m < SLOTS; m++) begin
        robbed[u] = robbed[u] || (steal[m] && (owner[m] == 5'(u)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= '0;
    end else begin
      for (int u = 0; u < TRACKS; u++) begin
        alive[u] <= (alive[u] && !restart && !robbed[u]) || (keeps_all && (slot == 5'(u)));
      end
    end
  end

  // Export to the duplicate check
  logic [31:0] alive_padded;

  assign alive_padded = 32'(alive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_owned <= '0;
    end else if (export_now) begin
      for (int m = 0; m < SLOTS; m++) begin
        dup_owned[m] <= owned[m] && alive_padded[owner[m]];
      end
    end
  end

  // Crossing copy for the cancellation
  // The next crossing overwrites the owners and clears alive in cycle 35,
  // a cycle before the cancels are applied, so both are copied at the export.
  logic                   export_clk;
  logic [SLOTS-1:0][4:0]  export_owner;
  logic [TRACKS-1:0]      export_alive;

  tmc_clock_gate u_export_gate (
    .clk       (clk),
    .enable    (export_now),
    .scan_en   (scan_en),
    .gated_clk (export_clk)
  );

  always_ff @(posedge export_clk) begin
    export_owner <= owner;
    export_alive <= alive;
  end

  // Cancellation
  logic [SLOTS-1:0]  cancel;
  logic [TRACKS-1:0] cancelled;

  always_ff @(posedge clk) begin
    cancel <= dup_cancel;
  end

  always_comb begin
    for (int u = 0; u < TRACKS; u++) begin
      cancelled[u] = 1'b0;
      for (int m = 0; m < SLOTS; m++) begin
        cancelled[u] = cancelled[u] || (cancel[m] && dup_owned[m] && (export_owner[m] == 5'(u)));
      end
    end
  end

  assign survivors = export_alive & ~cancelled;

  // Survivor count
  logic [4:0] count;

  always_comb begin
    count = '0;
    for (int u = 0; u < TRACKS; u++) begin
      count = count + 5'(survivors[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_count <= '0;
    end else if (tally) begin
      cand_count <= count;
    end
  end

endmodule
