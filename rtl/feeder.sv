module feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         job_start,
  input  logic [39:0]  job_x_load_addr,
  input  logic [8:0]   job_x_load_beats,
  input  logic [39:0]  job_matrix_base,
  input  logic [31:0]  job_record_count,
  input  logic [1:0]   job_tile_count,
  output logic         rd_axi_arvalid,
  input  logic         rd_axi_arready,
  output logic [39:0]  rd_axi_araddr,
  output logic [3:0]   rd_axi_arid,
  output logic [7:0]   rd_axi_arlen,
  output logic [2:0]   rd_axi_arsize,
  output logic [1:0]   rd_axi_arburst,
  input  logic         rd_axi_rvalid,
  output logic         rd_axi_rready,
  input  logic [511:0] rd_axi_rdata,
  input  logic [3:0]   rd_axi_rid,
  input  logic [1:0]   rd_axi_rresp,
  input  logic         rd_axi_rlast,
  output logic         xload_valid,
  output logic [7:0]   xload_word,
  output logic [511:0] xload_data,
  output logic [7:0]   str_valid,
  output logic [255:0] str_value,
  output logic [95:0]  str_column,
  output logic [7:0]   str_xnan,
  output logic [7:0]   str_empty,
  output logic [95:0]  str_row,
  output logic [7:0]   str_part_end,
  output logic [7:0]   str_carry_in,
  output logic [15:0]  str_dest,
  input  logic [7:0]   str_credit,
  output logic         feeder_column_error,
  output logic         feeder_response_error,
  output logic [3:0]   feeder_nonzero_count_inc,
  output logic         feeder_stall,
  output logic         feeder_busy
);

  // unit clock gate
  // job_start is taken by an ungated register, so the gate has opened before the job logic sees it.
  // reset opens the gate directly, so every port register is cleared at the first edge of a reset.
  logic start;
  logic root_enable;
  logic unit_clk;
  logic read_busy;
  logic unpack_busy;
  logic dealer_busy;
  logic defer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      root_enable <= 1'b1;
    end
    else begin
      start <= job_start;
      root_enable <= job_start || start || read_busy || unpack_busy || dealer_busy || defer_valid;
    end
  end

  assign feeder_busy = root_enable;

  clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable || !rst_n),
    .test_enable(test_mode),
    .gated_clk(unit_clk)
  );

  // read master
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         row_freed;

  feeder_read u_read (
    .clk(unit_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(start),
    .x_load_addr(job_x_load_addr),
    .x_load_beats(job_x_load_beats),
    .matrix_base(job_matrix_base),
    .record_count(job_record_count),
    .row_freed(row_freed),
    .rd_axi_arvalid(rd_axi_arvalid),
    .rd_axi_arready(rd_axi_arready),
    .rd_axi_araddr(rd_axi_araddr),
    .rd_axi_arid(rd_axi_arid),
    .rd_axi_arlen(rd_axi_arlen),
    .rd_axi_arsize(rd_axi_arsize),
    .rd_axi_arburst(rd_axi_arburst),
    .rd_axi_rvalid(rd_axi_rvalid),
    .rd_axi_rready(rd_axi_rready),
    .rd_axi_rdata(rd_axi_rdata),
    .rd_axi_rid(rd_axi_rid),
    .rd_axi_rresp(rd_axi_rresp),
    .rd_axi_rlast(rd_axi_rlast),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .response_error(feeder_response_error),
    .busy(read_busy)
  );

  // unpacker
  logic         write;
  logic [9:0]   write_pointer;
  logic [511:0] write_data;

  feeder_unpack u_unpack (
    .clk(unit_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(start),
    .x_load_beats(job_x_load_beats),
    .record_count(job_record_count),
    .tile_count(job_tile_count),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .xload_valid(xload_valid),
    .xload_word(xload_word),
    .xload_data(xload_data),
    .write(write),
    .write_pointer(write_pointer),
    .write_data(write_data),
    .column_error(feeder_column_error),
    .busy(unpack_busy)
  );

  // stream buffers
  // set a holds even buffer rows and set b odd ones; macro i holds slots 2i and 2i+1
  logic [3:0]   read;
  logic [3:0]   read_set;
  logic [31:0]  read_address;
  logic [511:0] read_data_a;
  logic [511:0] read_data_b;
  logic [3:0]   enable_a;
  logic [3:0]   enable_b;
  logic         write_a;
  logic         write_b;
  logic [7:0]   address_a [4];
  logic [7:0]   address_b [4];
  logic [7:0]   write_address_a;
  logic [7:0]   write_address_b;
  logic [511:0] write_data_a;
  logic [511:0] write_data_b;

  // deferred row
  // The dealer keeps reading, and a row for the set that it reads waits here for a cycle.
  // Only a new row behind a waiting one that the dealer still blocks freezes the dealer.
  logic [511:0] defer_data;
  logic [9:0]   stored_pointer;
  logic [1:0]   read_sets;
  logic         defer_store;
  logic         row_store;
  logic         must_store;

  always_comb begin
    read_sets = '0;
    for (int i = 0; i < 4; i++) begin
      read_sets[read_set[i]] = read_sets[read_set[i]] || read[i];
    end
    must_store = defer_valid && write;
    defer_store = defer_valid && !read_sets[stored_pointer[0]];
    row_store = write && !read_sets[write_pointer[0]] && (!defer_valid || defer_store);
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n || start) begin
      defer_valid <= 1'b0;
      stored_pointer <= '0;
    end
    else begin
      defer_valid <= (defer_valid && !defer_store) || (write && !row_store);
      stored_pointer <= stored_pointer + 10'(defer_store) + 10'(row_store);
    end
  end

  logic defer_clk;

  clock_gate u_defer_gate (
    .clk(unit_clk),
    .enable((write && !row_store) || !rst_n),
    .test_enable(test_mode),
    .gated_clk(defer_clk)
  );

  always_ff @(posedge defer_clk) begin
    defer_data <= write_data;
  end

  always_ff @(posedge unit_clk) begin
    if (rst_n) begin
      assert (!(must_store && !defer_store)) else $error("stream row arrived behind a deferred row that could not be stored");
    end
  end

  // a waiting row and a new row never share a set
  always_comb begin
    write_a = (defer_store && !stored_pointer[0]) || (row_store && !write_pointer[0]);
    write_b = (defer_store && stored_pointer[0]) || (row_store && write_pointer[0]);
    write_address_a = (defer_valid && !stored_pointer[0]) ? stored_pointer[8:1] : write_pointer[8:1];
    write_address_b = (defer_valid && stored_pointer[0]) ? stored_pointer[8:1] : write_pointer[8:1];
    write_data_a = (defer_valid && !stored_pointer[0]) ? defer_data : write_data;
    write_data_b = (defer_valid && stored_pointer[0]) ? defer_data : write_data;
    for (int i = 0; i < 4; i++) begin
      enable_a[i] = write_a || (read[i] && !read_set[i]);
      enable_b[i] = write_b || (read[i] && read_set[i]);
      address_a[i] = write_a ? write_address_a : read_address[8 * i +: 8];
      address_b[i] = write_b ? write_address_b : read_address[8 * i +: 8];
    end
  end

  sram_256x128 u_stream_a_0 (
    .clk(unit_clk),
    .test_enable(test_mode),
    .enable(enable_a[0]),
    .write(write_a),
    .address(address_a[0]),
    .write_data(write_data_a[127:0]),
    .read_data(read_data_a[127:0])
  );

  sram_256x128 u_stream_a_1 (
    .clk(unit_clk),
    .test_enable(test_mode),
    .enable(enable_a[1]),
    .write(write_a),
    .address(address_a[1]),
    .write_data(write_data_a[255:128]),
    .read_data(read_data_a[255:128])
  );

  sram_256x128 u_stream_a_2 (
    .clk(unit_clk),
    .test_enable(test_mode),
    .enable(enable_a[2]),
    .write(write_a),
    .address(address_a[2]),
    .write_data(write_data_a[383:256]),
    .read_data(read_data_a[383:256])
  );

  sram_256x128 u_stream_a_3 (
    .clk(unit_clk),
    .test_enable(test_mode),
    .enable(enable_a[3]),
    .write(write_a),
    .address(address_a[3]),
    .write_data(write_data_a[511:384]),
    .read_data(read_data_a[511:384])
  );

  sram_256x128 u_stream_b_0 (
    .clk(unit_clk),
    .test_enable(test_mode),
    .enable(enable_b[0]),
    .write(write_b),
    .address(address_b[0]),
    .write_data(write_data_b[127:0]),
    .read_data(read_data_b[127:0])
  );

  sram_256x128 u_stream_b_1 (
    .clk(unit_clk),
    .test_enable(test_mode),
    .enable(enable_b[1]),
    .write(write_b),
    .address(address_b[1]),
    .write_data(write_data_b[255:128]),
    .read_data(read_data_b[255:128])
  );

  sram_256x128 u_stream_b_2 (
    .clk(unit_clk),
    .test_enable(test_mode),
    .enable(enable_b[2]),
    .write(write_b),
    .address(address_b[2]),
    .write_data(write_data_b[383:256]),
    .read_data(read_data_b[383:256])
  );

  sram_256x128 u_stream_b_3 (
    .clk(unit_clk),
    .test_enable(test_mode),
    .enable(enable_b[3]),
    .write(write_b),
    .address(address_b[3]),
    .write_data(write_data_b[511:384]),
    .read_data(read_data_b[511:384])
  );

  // dealer
  logic [7:0]  out_valid;
  logic [62:0] out_record [8];

  feeder_dealer u_dealer (
    .clk(unit_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(start),
    .tile_count(job_tile_count),
    .write_pointer(stored_pointer),
    .write(must_store),
    .read(read),
    .read_set(read_set),
    .read_address(read_address),
    .read_data_a(read_data_a),
    .read_data_b(read_data_b),
    .row_freed(row_freed),
    .out_valid(out_valid),
    .out_record(out_record),
    .credit_return(str_credit),
    .nonzero_count_inc(feeder_nonzero_count_inc),
    .stall(feeder_stall),
    .busy(dealer_busy)
  );

  // tile ports
  always_comb begin
    str_valid = out_valid;
    for (int t = 0; t < 8; t++) begin
      str_value[32 * t +: 32] = out_record[t][31:0];
      str_column[12 * t +: 12] = out_record[t][43:32];
      str_xnan[t] = out_record[t][44];
      str_empty[t] = out_record[t][46];
      str_part_end[t] = out_record[t][47];
      str_carry_in[t] = out_record[t][48];
      str_dest[2 * t +: 2] = out_record[t][50:49];
      str_row[12 * t +: 12] = out_record[t][62:51];
    end
  end

endmodule
