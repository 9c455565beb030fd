// AXI4-Lite register port with clamped configuration writes and status readback.
module sfs_regs #(
  parameter int AVG_COV_MIN  = 1,
  parameter int AVG_COV_MAX  = 8,
  parameter int AVG_COUP_MIN = 1,
  parameter int AVG_COUP_MAX = 13,
  parameter int LOADING_MIN  = 2,
  parameter int LOADING_MAX  = 12
) (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        scan_en,
  input  logic        s_axi_aresetn,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [1:0]  cfg_ctrl,
  output logic [9:0]  cfg_tone_count,
  output logic [3:0]  cfg_avg_cov,
  output logic [3:0]  cfg_avg_coup,
  output logic [3:0]  cfg_loading,
  output logic [11:0] cfg_gain_min,
  output logic [11:0] cfg_gain_max,
  output logic [11:0] cfg_gain_step,

  input  logic [11:0] st_gain,
  input  logic [15:0] st_residual,
  input  logic [31:0] st_solve_count,
  input  logic [31:0] st_symbol_count
);

  // REGISTER MAP (word index = byte address >> 2)
  localparam logic [5:0] IDX_ID           = 6'h00;
  localparam logic [5:0] IDX_CTRL         = 6'h01;
  localparam logic [5:0] IDX_TONE_COUNT   = 6'h02;
  localparam logic [5:0] IDX_AVG_COV      = 6'h03;
  localparam logic [5:0] IDX_AVG_COUP     = 6'h04;
  localparam logic [5:0] IDX_LOADING      = 6'h05;
  localparam logic [5:0] IDX_GAIN_MIN     = 6'h06;
  localparam logic [5:0] IDX_GAIN_MAX     = 6'h07;
  localparam logic [5:0] IDX_GAIN_STEP    = 6'h08;
  localparam logic [5:0] IDX_GAIN         = 6'h09;
  localparam logic [5:0] IDX_RESIDUAL     = 6'h0A;
  localparam logic [5:0] IDX_SOLVE_COUNT  = 6'h0B;
  localparam logic [5:0] IDX_SYMBOL_COUNT = 6'h0C;

  localparam logic [23:0] ID_UPPER = 24'h53_4653;
  localparam logic [7:0]  REVISION = 8'h03;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // RESET VALUES
  localparam logic [9:0]  RESET_TONE_COUNT = 10'd300;
  localparam logic [3:0]  RESET_AVG_COV    = 4'd4;
  localparam logic [3:0]  RESET_AVG_COUP   = 4'd13;
  localparam logic [3:0]  RESET_LOADING    = 4'd6;
  localparam logic [11:0] RESET_GAIN_MIN   = 12'h010;
  localparam logic [11:0] RESET_GAIN_MAX   = 12'h400;
  localparam logic [11:0] RESET_GAIN_STEP  = 12'h010;

  logic        rst_either_n;
  logic        reset_seen_n;
  logic        reset_meta_n;
  logic        reset_sync_n;
  logic        port_clear;
  logic        open_clear;
  logic        open_meta;
  logic        port_open;
  logic        port_live;
  logic        response_due;

  logic        aw_full;
  logic [5:0]  aw_index;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_go;
  logic        write_legal;
  logic [31:0] strobe_mask;
  logic [31:0] write_current;
  logic [31:0] write_merged;
  logic        merged_high12;

  logic [7:0]  revision;
  logic [31:0] read_value;
  logic        read_legal;
  logic [5:0]  read_index;

  logic        load_tone_count;
  logic        load_gain_min;
  logic        load_gain_max;
  logic        load_gain_step;
  logic        load_read_data;
  logic        clk_write_data;
  logic        clk_tone_count;
  logic        clk_gain_min;
  logic        clk_gain_max;
  logic        clk_gain_step;
  logic        clk_read_data;

  // PORT RESET
  // The datapath samples the configuration registers, so s_axi_aresetn alone must not clear them between
  // clk_half edges. They and the write state that they sample are cleared at clk_half edges from a
  // synchronized copy of s_axi_aresetn, from the third edge after its fall to the second after its release,
  // and at once only while both resets are low. The port opens at the first edge after the release, so the
  // clear ends where the first handshake can be taken, which has priority over it, and no write is carried
  // out while it acts. The AXI outputs and the read side still fall at once, because only they sample each
  // other.
  assign rst_either_n = rst_half_n | s_axi_aresetn;

  always_ff @(posedge clk_half or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      reset_seen_n <= 1'b0;
    end else begin
      reset_seen_n <= 1'b1;
    end
  end

  always_ff @(posedge clk_half or negedge rst_either_n) begin
    if (!rst_either_n) begin
      reset_meta_n <= 1'b0;
      reset_sync_n <= 1'b0;
    end else begin
      reset_meta_n <= reset_seen_n;
      reset_sync_n <= reset_meta_n;
    end
  end

  assign port_clear = ~reset_meta_n & ~reset_sync_n;
  assign open_clear = port_clear & ~s_axi_aresetn;

  // PORT OPEN
  // The rst_n side is sampled through two flops before it closes the ready
  // outputs, so that they never change between clk_half edges. The first
  // flop is cleared only when both resets are low, which covers power-up.
  // port_open drives the ready outputs and port_live the write state, which
  // must not sample a flop that s_axi_aresetn clears at once.
  always_ff @(posedge clk_half or negedge rst_either_n) begin
    if (!rst_either_n) begin
      open_meta <= 1'b0;
    end else begin
      open_meta <= rst_half_n;
    end
  end

  always_ff @(posedge clk_half or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      port_open <= 1'b0;
    end else begin
      port_open <= open_meta;
    end
  end

  always_ff @(posedge clk_half or negedge rst_either_n) begin
    if (!rst_either_n) begin
      port_live <= 1'b0;
    end else if (open_clear) begin
      port_live <= 1'b0;
    end else begin
      port_live <= open_meta;
    end
  end

  assign s_axi_awready = port_open & ~aw_full;
  assign s_axi_wready = port_open & ~w_full;
  assign s_axi_arready = port_open & ~s_axi_rvalid;

  assign aw_accept = s_axi_awvalid & port_live & ~aw_full;
  assign w_accept = s_axi_wvalid & port_live & ~w_full;
  assign ar_accept = s_axi_arvalid & s_axi_arready;

  // WRITE HOLDING REGISTERS
  // A valid that falls with s_axi_aresetn can be taken at edge A, the first that sees the reset, so no
  // write is carried out from the edge after A until reset_meta_n has taken the release.
  assign write_go = aw_full & w_full & ~response_due & reset_meta_n;

  always_ff @(posedge clk_half or negedge rst_either_n) begin
    if (!rst_either_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_full <= 1'b1;
      end else if (write_go | port_clear) begin
        aw_full <= 1'b0;
      end
      if (w_accept) begin
        w_full <= 1'b1;
      end else if (write_go | port_clear) begin
        w_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (aw_accept) begin
      aw_index <= s_axi_awaddr[7:2];
    end
  end

  sfs_clock_gate u_gate_write_data (
    .clk         (clk_half),
    .enable      (w_accept),
    .test_enable (scan_en),
    .gclk        (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    w_data <= s_axi_wdata;
    w_strb <= s_axi_wstrb;
  end

  // WRITE MERGE
  always_comb begin
    write_legal = 1'b1;
    write_current = 32'd0;
    case (aw_index)
      IDX_CTRL:       write_current[1:0] = cfg_ctrl;
      IDX_TONE_COUNT: write_current[9:0] = cfg_tone_count;
      IDX_AVG_COV:    write_current[3:0] = cfg_avg_cov;
      IDX_AVG_COUP:   write_current[3:0] = cfg_avg_coup;
      IDX_LOADING:    write_current[3:0] = cfg_loading;
      IDX_GAIN_MIN:   write_current[11:0] = cfg_gain_min;
      IDX_GAIN_MAX:   write_current[11:0] = cfg_gain_max;
      IDX_GAIN_STEP:  write_current[11:0] = cfg_gain_step;
      default:        write_legal = 1'b0;
    endcase
  end

  assign strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign write_merged = (w_data & strobe_mask) | (write_current & ~strobe_mask);
  assign merged_high12 = |write_merged[31:12];

  // CONFIGURATION REGISTERS
  // Numeric fields saturate to their range, so every stored value is legal.
  // Only the port's own reset clears them: a write accepted while rst_n is
  // closing the port must still be stored.
  logic write_ctrl;
  logic write_avg_cov;
  logic write_avg_coup;
  logic write_loading;

  assign write_ctrl = write_go & (aw_index == IDX_CTRL);
  assign write_avg_cov = write_go & (aw_index == IDX_AVG_COV);
  assign write_avg_coup = write_go & (aw_index == IDX_AVG_COUP);
  assign write_loading = write_go & (aw_index == IDX_LOADING);

  always_ff @(posedge clk_half or negedge rst_either_n) begin
    if (!rst_either_n) begin
      cfg_ctrl <= 2'd0;
      cfg_avg_cov <= RESET_AVG_COV;
      cfg_avg_coup <= RESET_AVG_COUP;
      cfg_loading <= RESET_LOADING;
    end else begin
      if (write_ctrl) begin
        cfg_ctrl <= write_merged[1:0];
      end else if (port_clear) begin
        cfg_ctrl <= 2'd0;
      end
      if (write_avg_cov) begin
        if (write_merged < AVG_COV_MIN) begin
          cfg_avg_cov <= 4'(AVG_COV_MIN);
        end else if (write_merged > AVG_COV_MAX) begin
          cfg_avg_cov <= 4'(AVG_COV_MAX);
        end else begin
          cfg_avg_cov <= write_merged[3:0];
        end
      end else if (port_clear) begin
        cfg_avg_cov <= RESET_AVG_COV;
      end
      if (write_avg_coup) begin
        if (write_merged < AVG_COUP_MIN) begin
          cfg_avg_coup <= 4'(AVG_COUP_MIN);
        end else if (write_merged > AVG_COUP_MAX) begin
          cfg_avg_coup <= 4'(AVG_COUP_MAX);
        end else begin
          cfg_avg_coup <= write_merged[3:0];
        end
      end else if (port_clear) begin
        cfg_avg_coup <= RESET_AVG_COUP;
      end
      if (write_loading) begin
        if (write_merged < LOADING_MIN) begin
          cfg_loading <= 4'(LOADING_MIN);
        end else if (write_merged > LOADING_MAX) begin
          cfg_loading <= 4'(LOADING_MAX);
        end else begin
          cfg_loading <= write_merged[3:0];
        end
      end else if (port_clear) begin
        cfg_loading <= RESET_LOADING;
      end
    end
  end

  // The four wide registers have a gate each, opened by a write to the
  // register's index and by the port clear. A gate also opens while both
  // resets are low, because a reset that is low from time zero has no falling
  // edge in simulation.
  logic write_tone_count;
  logic write_gain_min;
  logic write_gain_max;
  logic write_gain_step;

  assign write_tone_count = write_go & (aw_index == IDX_TONE_COUNT);
  assign write_gain_min = write_go & (aw_index == IDX_GAIN_MIN);
  assign write_gain_max = write_go & (aw_index == IDX_GAIN_MAX);
  assign write_gain_step = write_go & (aw_index == IDX_GAIN_STEP);

  assign load_tone_count = write_tone_count | port_clear | ~rst_either_n;
  assign load_gain_min = write_gain_min | port_clear | ~rst_either_n;
  assign load_gain_max = write_gain_max | port_clear | ~rst_either_n;
  assign load_gain_step = write_gain_step | port_clear | ~rst_either_n;

  sfs_clock_gate u_gate_tone_count (
    .clk         (clk_half),
    .enable      (load_tone_count),
    .test_enable (scan_en),
    .gclk        (clk_tone_count)
  );

  sfs_clock_gate u_gate_gain_min (
    .clk         (clk_half),
    .enable      (load_gain_min),
    .test_enable (scan_en),
    .gclk        (clk_gain_min)
  );

  sfs_clock_gate u_gate_gain_max (
    .clk         (clk_half),
    .enable      (load_gain_max),
    .test_enable (scan_en),
    .gclk        (clk_gain_max)
  );

  sfs_clock_gate u_gate_gain_step (
    .clk         (clk_half),
    .enable      (load_gain_step),
    .test_enable (scan_en),
    .gclk        (clk_gain_step)
  );

  always_ff @(posedge clk_tone_count or negedge rst_either_n) begin
    if (!rst_either_n) begin
      cfg_tone_count <= RESET_TONE_COUNT;
    end else if (!write_tone_count) begin
      cfg_tone_count <= RESET_TONE_COUNT;
    end else if (write_merged == 32'd0) begin
      cfg_tone_count <= 10'd1;
    end else if (write_merged > 32'd512) begin
      cfg_tone_count <= 10'd512;
    end else begin
      cfg_tone_count <= write_merged[9:0];
    end
  end

  always_ff @(posedge clk_gain_min or negedge rst_either_n) begin
    if (!rst_either_n) begin
      cfg_gain_min <= RESET_GAIN_MIN;
    end else if (!write_gain_min) begin
      cfg_gain_min <= RESET_GAIN_MIN;
    end else if (write_merged == 32'd0) begin
      cfg_gain_min <= 12'd1;
    end else if (merged_high12) begin
      cfg_gain_min <= 12'hFFF;
    end else begin
      cfg_gain_min <= write_merged[11:0];
    end
  end

  always_ff @(posedge clk_gain_max or negedge rst_either_n) begin
    if (!rst_either_n) begin
      cfg_gain_max <= RESET_GAIN_MAX;
    end else if (!write_gain_max) begin
      cfg_gain_max <= RESET_GAIN_MAX;
    end else begin
      cfg_gain_max <= merged_high12 ? 12'hFFF : write_merged[11:0];
    end
  end

  always_ff @(posedge clk_gain_step or negedge rst_either_n) begin
    if (!rst_either_n) begin
      cfg_gain_step <= RESET_GAIN_STEP;
    end else if (!write_gain_step) begin
      cfg_gain_step <= RESET_GAIN_STEP;
    end else begin
      cfg_gain_step <= merged_high12 ? 12'hFFF : write_merged[11:0];
    end
  end

  // WRITE RESPONSE
  // response_due follows bvalid for the write state, and is cleared with it.
  always_ff @(posedge clk_half or negedge rst_either_n) begin
    if (!rst_either_n) begin
      response_due <= 1'b0;
    end else if (write_go) begin
      response_due <= 1'b1;
    end else if (s_axi_bready | port_clear) begin
      response_due <= 1'b0;
    end
  end

  always_ff @(posedge clk_half or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_legal ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // REVISION
  // The ID register's low byte comes from tie cells beside the read mux and
  // not from a constant, so that it can be changed in metal alone.
  sfs_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // READ
  // The read mux samples at the accepting edge, so a write carried out at the
  // same edge is not yet visible.
  assign read_index = s_axi_araddr[7:2];

  always_comb begin
    read_legal = 1'b1;
    read_value = 32'd0;
    case (read_index)
      IDX_ID:           read_value = {ID_UPPER, revision};
      IDX_CTRL:         read_value[1:0] = cfg_ctrl;
      IDX_TONE_COUNT:   read_value[9:0] = cfg_tone_count;
      IDX_AVG_COV:      read_value[3:0] = cfg_avg_cov;
      IDX_AVG_COUP:     read_value[3:0] = cfg_avg_coup;
      IDX_LOADING:      read_value[3:0] = cfg_loading;
      IDX_GAIN_MIN:     read_value[11:0] = cfg_gain_min;
      IDX_GAIN_MAX:     read_value[11:0] = cfg_gain_max;
      IDX_GAIN_STEP:    read_value[11:0] = cfg_gain_step;
      IDX_GAIN:         read_value[11:0] = st_gain;
      IDX_RESIDUAL:     read_value[15:0] = st_residual;
      IDX_SOLVE_COUNT:  read_value = st_solve_count;
      IDX_SYMBOL_COUNT: read_value = st_symbol_count;
      default:          read_legal = 1'b0;
    endcase
  end

  always_ff @(posedge clk_half or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      s_axi_rvalid <= 1'b0;
    end else if (ar_accept) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign load_read_data = ar_accept | ~s_axi_aresetn;

  sfs_clock_gate u_gate_read_data (
    .clk         (clk_half),
    .enable      (load_read_data),
    .test_enable (scan_en),
    .gclk        (clk_read_data)
  );

  always_ff @(posedge clk_read_data or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_legal ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
