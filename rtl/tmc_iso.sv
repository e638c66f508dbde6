// ============================================================================
// tmc_iso.sv : coarse pT map and isolation sums
// ============================================================================

module tmc_iso
  import tmc_pkg::*;
(
  input  logic          clk,
  input  logic          scan_en,

  // Intake, cycle 2
  input  logic          sof,
  input  logic [1:0]    bank,
  input  logic [7:0]    in_ptc,
  input  logic [1:0]    in_col,
  input  logic [2:0]    in_row,

  // Track valid and bank, cycle 3
  input  logic          up_valid,
  input  logic [1:0]    up_bank,

  // Readout
  input  logic [1:0]    read_bank,
  input  logic          advance,
  input  logic [7:0]    read_ptc,
  input  logic [1:0]    read_col,
  input  logic [2:0]    read_row,
  output logic [5:0]    iso
);

  localparam int BANKS = 3;
  localparam int COLS  = 4;
  localparam int ROWS  = 8;

  logic [BANKS-1:0][COLS-1:0][ROWS-1:0][7:0] pt_map;

  // Update stage
  logic [7:0] up_ptc;
  logic [1:0] up_col;
  logic [2:0] up_row;

  always_ff @(posedge clk) begin
    up_ptc  <= in_ptc;
    up_col  <= in_col;
    up_row  <= in_row;
  end

  // Saturating add into the addressed bin
  logic [7:0] current;
  logic [8:0] added;
  logic [7:0] updated;

  logic [COLS-1:0][ROWS-1:0][7:0] up_view;

  always_comb begin
    case (up_bank)
      2'd0:    up_view = pt_map[0];
      2'd1:    up_view = pt_map[1];
      default: up_view = pt_map[2];
    endcase
  end

  assign current = up_view[up_col][up_row];
  assign added   = 9'(current) + 9'(up_ptc);
  assign updated = added[8] ? 8'hff : added[7:0];

  // Map banks
  // A bank is cleared in cycle 2 of its crossing, before the first update.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic clear;

    assign clear = sof && (bank == 2'(b));

    for (genvar c = 0; c < COLS; c++) begin : g_col
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        logic hit;
        logic bin_clk;

        assign hit = up_valid && (up_bank == 2'(b)) && (up_col == 2'(c)) && (up_row == 3'(r));

        tmc_clock_gate u_gate (
          .clk       (clk),
          .enable    (clear || hit),
          .scan_en   (scan_en),
          .gated_clk (bin_clk)
        );

        logic [7:0] stored;

        always_ff @(posedge bin_clk) begin
          stored <= clear ? 8'd0 : updated;
        end

        assign pt_map[b][c][r] = stored;
      end
    end
  end

  // Gather: three rows of every column around the candidate
  logic [COLS-1:0][ROWS-1:0][7:0] view;
  logic [COLS-1:0][9:0]           column_sum;

  always_comb begin
    case (read_bank)
      2'd0:    view = pt_map[0];
      2'd1:    view = pt_map[1];
      default: view = pt_map[2];
    endcase
  end

  for (genvar c = 0; c < COLS; c++) begin : g_gather
    logic [7:0] above;
    logic [7:0] below;

    assign above = (read_row == 3'd0) ? 8'd0 : view[c][read_row - 3'd1];
    assign below = (read_row == 3'd7) ? 8'd0 : view[c][read_row + 3'd1];

    assign column_sum[c] = 10'(above) + 10'(view[c][read_row]) + 10'(below);
  end

  // Column sums held with the readout pipeline
  logic [COLS-1:0][9:0] held_sum;
  logic [1:0]           held_col;
  logic [7:0]           held_ptc;

  always_ff @(posedge clk) begin
    if (advance) begin
      held_sum <= column_sum;
      held_col <= read_col;
      held_ptc <= read_ptc;
    end
  end

  // Block sum less the candidate's own pT
  logic [11:0] block_sum;
  logic [11:0] rest;

  always_comb begin
    block_sum = '0;
    for (int c = 0; c < COLS; c++) begin
      if ((c + 1 >= int'(held_col)) && (c <= int'(held_col) + 1)) begin
        block_sum = block_sum + 12'(held_sum[c]);
      end
    end
  end

  assign rest = block_sum - 12'(held_ptc);
  assign iso  = (rest > 12'd63) ? 6'd63 : rest[5:0];

endmodule
