module cfg_regs #(
  parameter int CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_axi_awvalid,
  output logic        cfg_axi_awready,
  input  logic [11:0] cfg_axi_awaddr,
  input  logic        cfg_axi_wvalid,
  output logic        cfg_axi_wready,
  input  logic [31:0] cfg_axi_wdata,
  input  logic [3:0]  cfg_axi_wstrb,
  output logic        cfg_axi_bvalid,
  input  logic        cfg_axi_bready,
  output logic [1:0]  cfg_axi_bresp,
  input  logic        cfg_axi_arvalid,
  output logic        cfg_axi_arready,
  input  logic [11:0] cfg_axi_araddr,
  output logic        cfg_axi_rvalid,
  input  logic        cfg_axi_rready,
  output logic [31:0] cfg_axi_rdata,
  output logic [1:0]  cfg_axi_rresp,
  output logic        cfg_irq,
  output logic [39:0] cfg_matrix_base,
  output logic [39:0] cfg_x_load_base,
  output logic [39:0] cfg_y_base,
  output logic [31:0] cfg_record_count,
  output logic [23:0] cfg_row_count,
  output logic [8:0]  cfg_x_load_beats,
  output logic [3:0]  cfg_tile_count,
  output logic        cfg_start,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_in_reset,
  input  logic        core_column_error,
  input  logic        core_response_error,
  input  logic [31:0] core_cycle_count,
  input  logic [31:0] core_nonzero_count,
  input  logic [31:0] core_replay_count,
  input  logic [31:0] core_stall_count
);

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] IRQ_ENABLE = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] MATRIX_BASE_LO = 10'h004;
  localparam logic [9:0] MATRIX_BASE_HI = 10'h005;
  localparam logic [9:0] X_BASE_LO = 10'h006;
  localparam logic [9:0] X_BASE_HI = 10'h007;
  localparam logic [9:0] Y_BASE_LO = 10'h008;
  localparam logic [9:0] Y_BASE_HI = 10'h009;
  localparam logic [9:0] RECORD_COUNT = 10'h00a;
  localparam logic [9:0] ROW_COUNT = 10'h00b;
  localparam logic [9:0] COLUMN_BASE = 10'h00c;
  localparam logic [9:0] X_LOAD_BEATS = 10'h00d;
  localparam logic [9:0] TILE_COUNT = 10'h00e;
  localparam logic [9:0] CYCLE_COUNT = 10'h010;
  localparam logic [9:0] NONZERO_COUNT = 10'h011;
  localparam logic [9:0] REPLAY_COUNT = 10'h012;
  localparam logic [9:0] STALL_COUNT = 10'h013;
  localparam logic [9:0] CONTEXTS_WORD = 10'h014;

  logic        awvalid_edge;
  logic [11:2] awaddr_edge;
  logic        wvalid_edge;
  logic [31:0] wdata_edge;
  logic [3:0]  wstrb_edge;
  logic        arvalid_edge;
  logic [11:2] araddr_edge;
  logic        awready_edge;
  logic        wready_edge;
  logic        arready_edge;

  logic        address_held;
  logic [9:0]  write_word;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] byte_mask;
  logic [31:0] write_bits;
  logic        write_fire;
  logic        read_fire;
  logic [31:0] read_value;

  logic [31:6] matrix_base_low;
  logic [7:0]  matrix_base_high;
  logic [31:6] x_base_low;
  logic [7:0]  x_base_high;
  logic [31:5] y_base_low;
  logic [7:0]  y_base_high;
  logic [31:4] column_base;
  logic        base_written;
  logic        sum_clock;
  logic [39:6] x_load_base;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic        status_done;
  logic        status_column_error;
  logic        status_response_error;
  logic        status_abort;

  logic        busy;
  logic        start_accept;
  logic        status_clear;
  logic        job_ended;
  logic        abort_event;
  logic        error_event;
  logic        irq_status_clear;
  logic        job_open;
  logic        column_error_left;
  logic        response_error_left;
  logic        column_error_event;
  logic        response_error_event;
  logic        register_clock;
  logic        read_clock;

  // edge registers
  always_ff @(posedge clk) begin
    awaddr_edge <= cfg_axi_awaddr[11:2];
    wdata_edge <= cfg_axi_wdata;
    wstrb_edge <= cfg_axi_wstrb;
    araddr_edge <= cfg_axi_araddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_edge <= 1'b0;
      wvalid_edge <= 1'b0;
      arvalid_edge <= 1'b0;
      awready_edge <= 1'b0;
      wready_edge <= 1'b0;
      arready_edge <= 1'b0;
    end
    else begin
      awvalid_edge <= cfg_axi_awvalid;
      wvalid_edge <= cfg_axi_wvalid;
      arvalid_edge <= cfg_axi_arvalid;
      awready_edge <= cfg_axi_awready;
      wready_edge <= cfg_axi_wready;
      arready_edge <= cfg_axi_arready;
    end
  end

  // ready rises for one cycle only, because a valid is seen a cycle late and the transfer is
  // recognised from the ready that the master saw with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_axi_awready <= 1'b0;
      cfg_axi_wready <= 1'b0;
      cfg_axi_arready <= 1'b0;
    end
    else begin
      cfg_axi_awready <= awvalid_edge && !awready_edge && !cfg_axi_awready && !address_held;
      cfg_axi_wready <= wvalid_edge && !wready_edge && !cfg_axi_wready && !data_held;
      cfg_axi_arready <= arvalid_edge && !arready_edge && !cfg_axi_arready && !cfg_axi_rvalid;
    end
  end

  // write address and data, taken in either order
  always_ff @(posedge clk) begin
    if (awvalid_edge && awready_edge) begin
      write_word <= awaddr_edge[11:2];
    end
    if (wvalid_edge && wready_edge) begin
      write_data <= wdata_edge;
      write_strobe <= wstrb_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end
    else begin
      if (write_fire) begin
        address_held <= 1'b0;
      end
      else if (awvalid_edge && awready_edge) begin
        address_held <= 1'b1;
      end
      if (write_fire) begin
        data_held <= 1'b0;
      end
      else if (wvalid_edge && wready_edge) begin
        data_held <= 1'b1;
      end
    end
  end

  assign write_fire = address_held && data_held && !cfg_axi_bvalid;

  // bready feeds bvalid ahead of the edge register. A registered bready would drop bvalid a
  // cycle after the transfer and repeat the response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_axi_bvalid <= 1'b0;
    end
    else if (write_fire) begin
      cfg_axi_bvalid <= 1'b1;
    end
    else if (cfg_axi_bready) begin
      cfg_axi_bvalid <= 1'b0;
    end
  end

  assign cfg_axi_bresp = 2'b00;
  assign cfg_axi_rresp = 2'b00;

  // job registers, byte strobes honoured
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_bits = write_data & byte_mask;

  clock_gate u_register_gate (
    .clk(clk),
    .enable(write_fire || !rst_n),
    .test_enable(test_mode),
    .gated_clk(register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (!rst_n) begin
      matrix_base_low <= '0;
      matrix_base_high <= '0;
      x_base_low <= '0;
      x_base_high <= '0;
      y_base_low <= '0;
      y_base_high <= '0;
      cfg_record_count <= '0;
      cfg_row_count <= '0;
      column_base <= '0;
      cfg_x_load_beats <= '0;
      cfg_tile_count <= '0;
      irq_enable <= 2'b00;
    end
    else if (write_fire) begin
      case (write_word)
        MATRIX_BASE_LO: matrix_base_low <= (matrix_base_low & ~byte_mask[31:6]) | write_bits[31:6];
        MATRIX_BASE_HI: matrix_base_high <= (matrix_base_high & ~byte_mask[7:0]) | write_bits[7:0];
        X_BASE_LO: x_base_low <= (x_base_low & ~byte_mask[31:6]) | write_bits[31:6];
        X_BASE_HI: x_base_high <= (x_base_high & ~byte_mask[7:0]) | write_bits[7:0];
        Y_BASE_LO: y_base_low <= (y_base_low & ~byte_mask[31:5]) | write_bits[31:5];
        Y_BASE_HI: y_base_high <= (y_base_high & ~byte_mask[7:0]) | write_bits[7:0];
        RECORD_COUNT: cfg_record_count <= (cfg_record_count & ~byte_mask) | write_bits;
        ROW_COUNT: cfg_row_count <= (cfg_row_count & ~byte_mask[23:0]) | write_bits[23:0];
        COLUMN_BASE: column_base <= (column_base & ~byte_mask[31:4]) | write_bits[31:4];
        X_LOAD_BEATS: cfg_x_load_beats <= (cfg_x_load_beats & ~byte_mask[8:0]) | write_bits[8:0];
        TILE_COUNT: cfg_tile_count <= (cfg_tile_count & ~byte_mask[3:0]) | write_bits[3:0];
        IRQ_ENABLE: irq_enable <= (irq_enable & ~byte_mask[1:0]) | write_bits[1:0];
        default: ;
      endcase
    end
  end

  assign cfg_matrix_base = {matrix_base_high, matrix_base_low, 6'd0};
  assign cfg_y_base = {y_base_high, y_base_low, 5'd0};

  // x load address of the next job, X_BASE + 4 x COLUMN_BASE, added in the cycle after a
  // write to either, so that the job capture in core_clk takes a register and not the adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_written <= 1'b0;
    end
    else begin
      base_written <= write_fire && (write_word == X_BASE_LO || write_word == X_BASE_HI || write_word == COLUMN_BASE);
    end
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(base_written || !rst_n),
    .test_enable(test_mode),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (!rst_n) begin
      x_load_base <= '0;
    end
    else begin
      x_load_base <= {x_base_high, x_base_low} + {6'd0, column_base};
    end
  end

  assign cfg_x_load_base = {x_load_base, 6'd0};

  // core status, read without a synchronizer: cfg_clk is core_clk divided by two with aligned
  // edges, so these paths are timed as one-cycle paths of core_clk
  assign busy = job_open || core_busy || core_done;
  assign start_accept = write_fire && write_word == CONTROL && write_strobe[0] && write_data[0] && !busy && !core_in_reset;

  // core_done lasts two core cycles, exactly one cfg cycle, so it is seen once. A job that the
  // core holds neither busy nor done was lost to a core reset, also one accepted as the reset
  // began, and ends as aborted.
  assign job_ended = core_done;
  assign abort_event = job_open && !core_busy && !core_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_start <= 1'b0;
      job_open <= 1'b0;
    end
    else begin
      cfg_start <= start_accept;
      job_open <= start_accept || (core_busy && !core_done) || (job_open && !job_ended && !abort_event);
    end
  end

  // sticky status, cleared by a start ahead of any late event of the last job
  assign status_clear = write_fire && write_word == STATUS && write_strobe[0];
  assign irq_status_clear = write_fire && write_word == IRQ_STATUS && write_strobe[0];

  // an error sets ERROR when its STATUS bit is 0 or cleared in the same cycle
  assign column_error_left = status_column_error && !(status_clear && write_data[2]);
  assign response_error_left = status_response_error && !(status_clear && write_data[3]);
  assign column_error_event = core_column_error && !column_error_left;
  assign response_error_event = core_response_error && !response_error_left;
  assign error_event = !start_accept && (column_error_event || response_error_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_column_error <= 1'b0;
      status_response_error <= 1'b0;
      status_abort <= 1'b0;
      irq_status <= 2'b00;
      cfg_irq <= 1'b0;
    end
    else begin
      if (start_accept) begin
        status_done <= 1'b0;
        status_column_error <= 1'b0;
        status_response_error <= 1'b0;
        status_abort <= 1'b0;
      end
      else begin
        status_done <= job_ended || (status_done && !(status_clear && write_data[1]));
        status_column_error <= core_column_error || column_error_left;
        status_response_error <= core_response_error || response_error_left;
        status_abort <= abort_event || (status_abort && !(status_clear && write_data[4]));
      end
      irq_status[0] <= job_ended || abort_event || (irq_status[0] && !(irq_status_clear && write_data[0]));
      irq_status[1] <= error_event || (irq_status[1] && !(irq_status_clear && write_data[1]));
      cfg_irq <= (irq_status & irq_enable) != 2'b00;
    end
  end

  // every error of the core leaves its STATUS bit set, and ERROR set when that bit rose
  logic [1:0] errors_taken;
  logic [1:0] errors_rising;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_taken <= 2'b00;
      errors_rising <= 2'b00;
    end
    else begin
      errors_taken <= {core_response_error, core_column_error} & {2{!start_accept}};
      errors_rising <= {response_error_event, column_error_event} & {2{!start_accept}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(errors_taken[0] && !status_column_error)) else $error("column error lost from STATUS.COLUMN_ERROR");
      assert (!(errors_taken[1] && !status_response_error)) else $error("response error lost from STATUS.RESPONSE_ERROR");
      assert (!(errors_rising != 2'b00 && !irq_status[1])) else $error("STATUS error bit rose without IRQ_STATUS.ERROR");
    end
  end

  // read data
  always_comb begin
    case (araddr_edge[11:2])
      STATUS: read_value = {27'd0, status_abort, status_response_error, status_column_error, status_done, busy};
      IRQ_ENABLE: read_value = {30'd0, irq_enable};
      IRQ_STATUS: read_value = {30'd0, irq_status};
      MATRIX_BASE_LO: read_value = {matrix_base_low, 6'd0};
      MATRIX_BASE_HI: read_value = {24'd0, matrix_base_high};
      X_BASE_LO: read_value = {x_base_low, 6'd0};
      X_BASE_HI: read_value = {24'd0, x_base_high};
      Y_BASE_LO: read_value = {y_base_low, 5'd0};
      Y_BASE_HI: read_value = {24'd0, y_base_high};
      RECORD_COUNT: read_value = cfg_record_count;
      ROW_COUNT: read_value = {8'd0, cfg_row_count};
      COLUMN_BASE: read_value = {column_base, 4'd0};
      X_LOAD_BEATS: read_value = {23'd0, cfg_x_load_beats};
      TILE_COUNT: read_value = {28'd0, cfg_tile_count};
      CYCLE_COUNT: read_value = core_cycle_count;
      NONZERO_COUNT: read_value = core_nonzero_count;
      REPLAY_COUNT: read_value = core_replay_count;
      STALL_COUNT: read_value = core_stall_count;
      CONTEXTS_WORD: read_value = 32'(CONTEXTS);
      default: read_value = 32'd0;
    endcase
  end

  assign read_fire = arvalid_edge && arready_edge;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_fire || !rst_n),
    .test_enable(test_mode),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      cfg_axi_rdata <= 32'd0;
    end
    else begin
      cfg_axi_rdata <= read_value;
    end
  end

  // read response, with rready ahead of its edge register like bready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_axi_rvalid <= 1'b0;
    end
    else if (read_fire) begin
      cfg_axi_rvalid <= 1'b1;
    end
    else if (cfg_axi_rready) begin
      cfg_axi_rvalid <= 1'b0;
    end
  end

endmodule
