// ============================================================================
// tmc_cfg_port.sv : register port, register file and parameter bus
// ============================================================================

module tmc_cfg_port
  import tmc_pkg::*;
#(
  // Lane whose SRAM serves TABLE_READ; every lane holds the same table
  parameter int READ_LANE = 0
)(
  input  logic                                cfg_clk,
  input  logic                                cfg_rst_n,
  input  logic                                cfg_req,
  input  logic                                cfg_we,
  input  logic [15:0]                         cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic                                cfg_ack,
  output logic [31:0]                         cfg_rdata,

  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                idle,
  input  logic                                locked,
  input  logic [15:0]                         drop_count,
  input  logic [15:0]                         frame_errors,
  output logic                                run,
  output logic                                clear_drop_count,
  output logic                                clear_frame_errors,
  output logic [LANES-1:0][PHI_BITS-1:0]      accept_lo,
  output logic [LANES-1:0][PHI_BITS-1:0]      accept_width,

  output logic [LANES-1:0]                    par_wr,
  output logic [4:0]                          par_addr,
  output logic [31:0]                         par_wdata,
  input  logic [WINDOW_BITS-1:0]              table_rdata
);

  localparam logic [31:0] ID_VALUE      = 32'h544D_4331;
  localparam int          COEF_BITS     = 10;
  localparam int          TQ_BITS       = 8;
  localparam int          TABLE_WORDS   = WINDOW_BITS / 32;

  // Last steps of the table sequences. A read command is on the tile pins
  // one cycle after the start and its word on par_rdata five cycles later.
  localparam logic [2:0]  WRITE_LAST    = 3'd4;
  localparam logic [2:0]  READ_LAST     = 3'd6;

  // Tile parameter addresses
  localparam logic [4:0]  PAR_KPHI      = 5'd0;
  localparam logic [4:0]  PAR_KETA      = 5'd4;
  localparam logic [4:0]  PAR_QMIN      = 5'd8;
  localparam logic [4:0]  PAR_TQMIN     = 5'd9;
  localparam logic [4:0]  PAR_CENTER    = 5'd10;
  localparam logic [4:0]  PAR_STAGE     = 5'd16;
  localparam logic [4:0]  PAR_WRITE     = 5'd20;
  localparam logic [4:0]  PAR_READ      = 5'd21;

  // ==========================================================================
  // Configuration clock side
  // ==========================================================================

  logic        req_level;
  logic        ack_seen;
  logic        ack_sync;
  logic        capture;
  logic        ack_rise;
  logic        ack_fall;
  logic        request_clk;
  logic        answer_clk;
  logic [15:0] req_addr;
  logic        req_we;
  logic [31:0] req_wdata;
  logic [31:0] answer;
  logic [31:0] core_rdata;

  assign capture  = cfg_req & ~req_level & ~ack_seen & ~ack_sync;
  assign ack_rise = req_level & ack_sync & ~ack_seen;
  assign ack_fall = ack_seen & ~cfg_req & ~ack_sync;

  // The request level falls as soon as the acknowledge is taken, so that a
  // core leaving reset cannot see it again and repeat a finished access
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      ack_seen  <= 1'b0;
    end else begin
      if (capture) begin
        req_level <= 1'b1;
      end else if (ack_rise) begin
        req_level <= 1'b0;
      end
      if (ack_rise) begin
        ack_seen <= 1'b1;
      end else if (ack_fall) begin
        ack_seen <= 1'b0;
      end
    end
  end

  // Request held stable for the core until the handshake returns
  tmc_clock_gate u_request_gate (
    .clk       (cfg_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr  <= cfg_addr;
    req_we    <= cfg_we;
    req_wdata <= cfg_wdata;
  end

  // Read data sampled once the core holds it
  tmc_clock_gate u_answer_gate (
    .clk       (cfg_clk),
    .enable    (ack_rise | ack_fall | ~cfg_rst_n),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!cfg_rst_n || !ack_rise) begin
      answer <= '0;
    end else begin
      answer <= core_rdata;
    end
  end

  // Outputs held low while the configuration side is in reset
  assign cfg_ack   = ack_seen & cfg_rst_n;
  assign cfg_rdata = answer & {32{cfg_rst_n}};

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  logic req_sync;
  logic ack_level;

  tmc_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  tmc_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [11:0] page;
  logic [3:0]  offset;
  logic        lane_offset;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_drop;
  logic        hit_errors;
  logic        hit_table_data;
  logic        hit_table_write;
  logic        hit_table_read;
  logic        hit_kphi;
  logic        hit_keta;
  logic        hit_qmin;
  logic        hit_tqmin;
  logic        hit_center;
  logic        hit_lo;
  logic        hit_width;
  logic        idle_only;
  logic        hit_common;

  assign page            = req_addr[15:4];
  assign offset          = req_addr[3:0];
  assign lane_offset     = (offset[3:2] != 2'b11);

  assign hit_ctrl        = (page == 12'h000) & (offset == 4'h1);
  assign hit_status      = (page == 12'h000) & (offset == 4'h2);
  assign hit_drop        = (page == 12'h000) & (offset == 4'h3);
  assign hit_errors      = (page == 12'h000) & (offset == 4'h4);
  assign hit_table_data  = (page == 12'h001) & (offset[3:2] == 2'b00);
  assign hit_table_write = (page == 12'h001) & (offset == 4'h4);
  assign hit_table_read  = (page == 12'h001) & (offset == 4'h5);
  assign hit_kphi        = (page == 12'h002) & (offset[3:2] == 2'b00);
  assign hit_keta        = (page == 12'h002) & (offset[3:2] == 2'b01);
  assign hit_qmin        = (page == 12'h002) & (offset == 4'h8);
  assign hit_tqmin       = (page == 12'h002) & (offset == 4'h9);
  assign hit_center      = (page == 12'h003) & lane_offset;
  assign hit_lo          = (page == 12'h004) & lane_offset;
  assign hit_width       = (page == 12'h005) & lane_offset;

  assign hit_common      = hit_kphi | hit_keta | hit_qmin | hit_tqmin;
  assign idle_only       = hit_common | hit_center | hit_lo | hit_width
                         | hit_table_write | hit_table_read;

  // --------------------------------------------------------------------------
  // Access sequencing
  // --------------------------------------------------------------------------

  logic       busy;
  logic       table_reading;
  logic [2:0] step;
  logic       start;
  logic       write;
  logic       table_start;
  logic       table_last;
  logic       refuse;
  logic [5:0] resume_count;
  logic       resumed;

  // No access starts for 32 core cycles after a core reset. An acknowledge
  // that the reset caught on its way out is taken by the configuration side
  // at most two configuration cycles later, and the request level it lowers
  // reaches the core within 26 core cycles at 100 MHz, both crossing bounds
  // included, so that access is not started again and its read data stay
  // put until they have been sampled.
  assign resumed = resume_count[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_count <= '0;
    end else if (!resumed) begin
      resume_count <= resume_count + 6'd1;
    end
  end

  assign start       = req_sync & ~ack_level & ~busy & resumed;
  assign write       = start & req_we & (idle | ~idle_only);
  assign refuse      = start & req_we & idle_only & ~idle;
  assign table_start = write & (hit_table_write | hit_table_read);
  assign table_last  = busy & (step == (table_reading ? READ_LAST : WRITE_LAST));

  // A request that drops during a table sequence ends it, so that a new
  // request after a configuration reset cannot change its operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level     <= 1'b0;
      busy          <= 1'b0;
      table_reading <= 1'b0;
      step          <= 3'd0;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
      busy      <= 1'b0;
    end else begin
      if ((start && !table_start) || table_last) begin
        ack_level <= 1'b1;
      end
      if (table_start) begin
        busy          <= 1'b1;
        table_reading <= hit_table_read;
        step          <= 3'd1;
      end else if (table_last) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control and status
  // --------------------------------------------------------------------------

  logic refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run     <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (write && hit_ctrl) begin
        run <= req_wdata[0];
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (write && hit_status && req_wdata[2]) begin
        refused <= 1'b0;
      end
    end
  end

  assign clear_drop_count   = write & hit_drop;
  assign clear_frame_errors = write & hit_errors;

  // --------------------------------------------------------------------------
  // Parameter shadows
  // --------------------------------------------------------------------------

  logic [STATIONS-1:0][COEF_BITS-1:0]      kphi;
  logic [STATIONS-1:0][COEF_BITS-1:0]      keta;
  logic [QUALITY_BITS-1:0]                 qmin;
  logic [TQ_BITS-1:0]                      tqmin;
  logic [LANES-1:0][PHI_BITS-1:0]          lane_center;
  logic [TABLE_WORDS-1:0][31:0]            table_data;
  logic [WINDOW_BITS-1:0]                  table_word;

  genvar i;
  generate
    for (i = 0; i < STATIONS; i++) begin : g_station
      logic                 kphi_clk;
      logic                 keta_clk;
      logic [COEF_BITS-1:0] kphi_value;
      logic [COEF_BITS-1:0] keta_value;

      assign kphi[i] = kphi_value;
      assign keta[i] = keta_value;

      tmc_clock_gate u_kphi_gate (
        .clk       (clk),
        .enable    ((write & hit_kphi & (offset[1:0] == 2'(i))) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (kphi_clk)
      );

      tmc_clock_gate u_keta_gate (
        .clk       (clk),
        .enable    ((write & hit_keta & (offset[1:0] == 2'(i))) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (keta_clk)
      );

      always_ff @(posedge kphi_clk) begin
        if (!rst_n) begin
          kphi_value <= '0;
        end else begin
          kphi_value <= req_wdata[COEF_BITS-1:0];
        end
      end

      always_ff @(posedge keta_clk) begin
        if (!rst_n) begin
          keta_value <= '0;
        end else begin
          keta_value <= req_wdata[COEF_BITS-1:0];
        end
      end
    end

    for (i = 0; i < LANES; i++) begin : g_lane
      logic                center_clk;
      logic                lo_clk;
      logic                width_clk;
      logic [PHI_BITS-1:0] center_value;
      logic [PHI_BITS-1:0] lo_value;
      logic [PHI_BITS-1:0] width_value;

      assign lane_center[i]  = center_value;
      assign accept_lo[i]    = lo_value;
      assign accept_width[i] = width_value;

      tmc_clock_gate u_center_gate (
        .clk       (clk),
        .enable    ((write & hit_center & (offset == 4'(i))) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (center_clk)
      );

      tmc_clock_gate u_lo_gate (
        .clk       (clk),
        .enable    ((write & hit_lo & (offset == 4'(i))) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (lo_clk)
      );

      tmc_clock_gate u_width_gate (
        .clk       (clk),
        .enable    ((write & hit_width & (offset == 4'(i))) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (width_clk)
      );

      always_ff @(posedge center_clk) begin
        if (!rst_n) begin
          center_value <= '0;
        end else begin
          center_value <= req_wdata[PHI_BITS-1:0];
        end
      end

      always_ff @(posedge lo_clk) begin
        if (!rst_n) begin
          lo_value <= '0;
        end else begin
          lo_value <= req_wdata[PHI_BITS-1:0];
        end
      end

      always_ff @(posedge width_clk) begin
        if (!rst_n) begin
          width_value <= '0;
        end else begin
          width_value <= req_wdata[PHI_BITS-1:0];
        end
      end
    end

    for (i = 0; i < TABLE_WORDS; i++) begin : g_table_word
      logic        stage_clk;
      logic [31:0] stage_value;

      assign table_data[i] = stage_value;

      tmc_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    ((write & hit_table_data & (offset[1:0] == 2'(i))) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          stage_value <= '0;
        end else begin
          stage_value <= req_wdata;
        end
      end
    end
  endgenerate

  logic qmin_clk;
  logic tqmin_clk;
  logic read_back_clk;

  tmc_clock_gate u_qmin_gate (
    .clk       (clk),
    .enable    ((write & hit_qmin) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (qmin_clk)
  );

  tmc_clock_gate u_tqmin_gate (
    .clk       (clk),
    .enable    ((write & hit_tqmin) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (tqmin_clk)
  );

  tmc_clock_gate u_read_back_gate (
    .clk       (clk),
    .enable    ((table_last & table_reading) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_back_clk)
  );

  always_ff @(posedge qmin_clk) begin
    if (!rst_n) begin
      qmin <= '0;
    end else begin
      qmin <= req_wdata[QUALITY_BITS-1:0];
    end
  end

  always_ff @(posedge tqmin_clk) begin
    if (!rst_n) begin
      tqmin <= '0;
    end else begin
      tqmin <= req_wdata[TQ_BITS-1:0];
    end
  end

  // The read lane's tile holds the word on par_rdata from the last step on
  always_ff @(posedge read_back_clk) begin
    if (!rst_n) begin
      table_word <= '0;
    end else begin
      table_word <= table_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Parameter bus
  // --------------------------------------------------------------------------

  logic [LANES-1:0] par_wr_next;
  logic [4:0]       par_addr_next;
  logic [31:0]      par_wdata_next;
  logic [2:0]       stage_index;
  logic             table_writing;
  logic             par_clk;

  assign table_writing = (table_start & hit_table_write) | (busy & ~table_reading);
  assign stage_index   = busy ? step : 3'd0;

  always_comb begin
    par_wr_next    = '0;
    par_addr_next  = PAR_KPHI;
    par_wdata_next = req_wdata;
    if (table_writing) begin
      par_wr_next = '1;
      if (stage_index == WRITE_LAST) begin
        par_addr_next = PAR_WRITE;
      end else begin
        par_addr_next  = PAR_STAGE + 5'(stage_index);
        par_wdata_next = table_data[stage_index[1:0]];
      end
    end else if (table_start) begin
      par_wr_next[READ_LANE] = 1'b1;
      par_addr_next  = PAR_READ;
    end else if (write && hit_common) begin
      par_wr_next = '1;
      if (hit_kphi) begin
        par_addr_next = PAR_KPHI + 5'(offset[1:0]);
      end else if (hit_keta) begin
        par_addr_next = PAR_KETA + 5'(offset[1:0]);
      end else if (hit_qmin) begin
        par_addr_next = PAR_QMIN;
      end else begin
        par_addr_next = PAR_TQMIN;
      end
    end else if (write && hit_center) begin
      par_wr_next   = LANES'(16'd1 << offset);
      par_addr_next = PAR_CENTER;
    end
  end

  tmc_clock_gate u_par_gate (
    .clk       (clk),
    .enable    (|par_wr_next),
    .scan_en   (scan_en),
    .gated_clk (par_clk)
  );

  always_ff @(posedge par_clk) begin
    par_addr  <= par_addr_next;
    par_wdata <= par_wdata_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_wr <= '0;
    end else begin
      par_wr <= par_wr_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Lane registers padded to 16 entries, so that offsets 12 to 15 read zero
  localparam int UNUSED_LANES = 16 - LANES;

  logic [15:0][PHI_BITS-1:0] center_read;
  logic [15:0][PHI_BITS-1:0] lo_read;
  logic [15:0][PHI_BITS-1:0] width_read;
  logic [31:0]               read_value;
  logic                      answer_core_clk;

  assign center_read = {{UNUSED_LANES{PHI_BITS'(0)}}, lane_center};
  assign lo_read     = {{UNUSED_LANES{PHI_BITS'(0)}}, accept_lo};
  assign width_read  = {{UNUSED_LANES{PHI_BITS'(0)}}, accept_width};

  always_comb begin
    read_value = '0;
    case (page)
      12'h000: begin
        case (offset)
          4'h0:    read_value = ID_VALUE;
          4'h1:    read_value = 32'(run);
          4'h2:    read_value = {29'd0, refused, locked, idle};
          4'h3:    read_value = 32'(drop_count);
          4'h4:    read_value = 32'(frame_errors);
          4'h8:    read_value = 32'(STUBS_PER_STATION);
          default: read_value = '0;
        endcase
      end
      12'h001: begin
        if (offset[3:2] == 2'b00) begin
          read_value = table_data[offset[1:0]];
        end else if (offset[3:2] == 2'b10) begin
          read_value = table_word[32*offset[1:0] +: 32];
        end
      end
      12'h002: begin
        case (offset[3:2])
          2'b00:   read_value = 32'(kphi[offset[1:0]]);
          2'b01:   read_value = 32'(keta[offset[1:0]]);
          2'b10:   read_value = (offset[1:0] == 2'd0) ? 32'(qmin)
                              : (offset[1:0] == 2'd1) ? 32'(tqmin) : 32'd0;
          default: read_value = '0;
        endcase
      end
      12'h003: read_value = 32'(center_read[offset]);
      12'h004: read_value = 32'(lo_read[offset]);
      12'h005: read_value = 32'(width_read[offset]);
      default: read_value = '0;
    endcase
  end

  // Held from the start of an access until the configuration side has
  // taken them, since the next start needs the request level to fall first
  tmc_clock_gate u_answer_core_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (answer_core_clk)
  );

  always_ff @(posedge answer_core_clk) begin
    core_rdata <= req_we ? 32'd0 : read_value;
  end

  // The capture of read data is timed with its hold check cut, so a change
  // in the configuration cycle that ends in the capture is an error
  read_data_steady : assert property (@(posedge clk) disable iff (scan_en)
                                      (ack_rise || $past(ack_rise)) |-> $stable(core_rdata));

endmodule
