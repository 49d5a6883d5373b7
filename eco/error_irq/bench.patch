--- a/tb/spmv_cluster_tb.sv
+++ b/tb/spmv_cluster_tb.sv
@@ -26,6 +26,12 @@
   localparam logic [31:0] RESPONSE_ERROR = 32'h08;
   localparam logic [31:0] ABORT = 32'h10;
   localparam logic [31:0] STICKY = 32'h1e;
+  localparam logic [31:0] ERRORS = 32'h0c;
+
+  // IRQ_ENABLE and IRQ_STATUS bits
+  localparam logic [31:0] IRQ_DONE = 32'h1;
+  localparam logic [31:0] IRQ_ERROR = 32'h2;
+  localparam logic [31:0] IRQ_BOTH = 32'h3;
 
   // job registers in the order of job.hex, with their writable bits
   localparam logic [11:0] JOB_ADDRESS [0:10] = '{
@@ -176,6 +182,16 @@
   logic [31:0]  cycle_count;
   longint       measured_cycles;
 
+  // cfg_clk edges of the last B and R responses and of the last rise of cfg_irq, and the time of
+  // the last read error response, as sampled by the bench
+  longint       cfg_edge;
+  longint       response_edge;
+  longint       read_response_edge;
+  longint       irq_rise_edge;
+  logic         irq_before;
+  realtime      irq_rise_time;
+  realtime      read_error_time;
+
   spmv_cluster dut (
     .core_clk(core_clk),
     .cfg_clk(cfg_clk),
@@ -378,6 +394,27 @@
     end
   end
 
+  always @(posedge cfg_clk) begin
+    cfg_edge++;
+    if (cfg_axi_bvalid && cfg_axi_bready) begin
+      response_edge = cfg_edge;
+    end
+    if (cfg_axi_rvalid && cfg_axi_rready) begin
+      read_response_edge = cfg_edge;
+    end
+    if (cfg_irq === 1'b1 && irq_before !== 1'b1) begin
+      irq_rise_edge = cfg_edge;
+      irq_rise_time = $realtime;
+    end
+    irq_before = cfg_irq;
+  end
+
+  always @(posedge core_clk) begin
+    if (rd_axi_rvalid && rd_axi_rready && rd_axi_rresp != 2'b00) begin
+      read_error_time = $realtime;
+    end
+  end
+
   // reset pins, changed a quarter period after a clock edge
   task automatic hold_core_reset(int cycles);
     #(quarter_ns);
@@ -851,8 +888,8 @@
     end
     place_case();
     program_job(1'b1);
-    write_register(IRQ_ENABLE, polled ? 32'h0 : 32'h1);
-    write_register(IRQ_STATUS, 32'h1);
+    write_register(IRQ_ENABLE, polled ? 32'h0 : IRQ_DONE);
+    write_register(IRQ_STATUS, IRQ_BOTH);
     wait_core_cycles(8);
     if (cfg_irq !== 1'b0) begin
       fail("cfg_irq high with IRQ_STATUS cleared");
@@ -890,8 +927,13 @@
     if ((status & (BUSY | STICKY)) != ((expected_status | injected) & STICKY)) begin
       fail($sformatf("STATUS %h at the end, expected %h", status, (expected_status | injected) & STICKY));
     end
-    expect_register(IRQ_STATUS, 32'h1, 32'hffff_ffff, "IRQ_STATUS at the end");
+    // ERROR after a job with an error of either kind, and only then
+    expect_register(IRQ_STATUS, ((expected_status | injected) & ERRORS) != 0 ? IRQ_BOTH : IRQ_DONE, 32'hffff_ffff,
+                    "IRQ_STATUS at the end");
     check_counters(replays, polled);
+    if (((expected_status | injected) & ERRORS) != 0) begin
+      check_error_interrupt((expected_status | injected) & ERRORS);
+    end
 
     // interrupt cleared by writing 1
     write_register(IRQ_STATUS, 32'h1);
@@ -909,6 +951,42 @@
              name, record_count, row_count, tile_count, cycle_count, measured_cycles, status);
   endtask
 
+  task automatic expect_irq(logic level, string what);
+    wait_core_cycles(8);
+    if (cfg_irq !== level) begin
+      fail($sformatf("cfg_irq %b, expected %b: %s", cfg_irq, level, what));
+    end
+  endtask
+
+  // after a job that set ERROR, with DONE pending and bit 0 enabled: cfg_irq against each pair
+  // of enable bits, and ERROR cleared by writing 1 to it alone and not set again by the error
+  // that the core holds until the next START
+  task automatic check_error_interrupt(logic [31:0] errors);
+    write_register(IRQ_STATUS, IRQ_DONE);
+    expect_register(IRQ_STATUS, IRQ_ERROR, 32'hffff_ffff, "IRQ_STATUS after clearing DONE alone");
+    expect_irq(1'b0, "ERROR pending, IRQ_ENABLE bit 0 alone");
+    write_register(IRQ_ENABLE, IRQ_ERROR);
+    expect_irq(1'b1, "ERROR pending, IRQ_ENABLE bit 1 alone");
+    write_register(IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0, "ERROR pending, IRQ_ENABLE clear");
+    write_register(IRQ_ENABLE, IRQ_BOTH);
+    expect_irq(1'b1, "ERROR pending, both IRQ_ENABLE bits");
+    expect_register(IRQ_ENABLE, IRQ_BOTH, 32'hffff_ffff, "IRQ_ENABLE with both bits written");
+    write_register(IRQ_STATUS, 32'h0);
+    write_register(IRQ_STATUS, IRQ_ERROR, 4'b1110);
+    expect_register(IRQ_STATUS, IRQ_ERROR, 32'hffff_ffff, "IRQ_STATUS after writing 0 and a write without byte 0");
+    write_register(IRQ_STATUS, IRQ_ERROR);
+    expect_irq(1'b0, "ERROR cleared, both IRQ_ENABLE bits");
+    expect_register(IRQ_STATUS, 32'h0, 32'hffff_ffff, "IRQ_STATUS after clearing ERROR");
+    expect_register(STATUS, DONE | errors, DONE | errors, "STATUS after clearing both IRQ_STATUS bits");
+    write_register(STATUS, errors);
+    expect_register(STATUS, 32'h0, errors, "STATUS error bits after writing 1 to them");
+    expect_irq(1'b0, "error held in the core after both clears");
+    expect_register(IRQ_STATUS, 32'h0, 32'hffff_ffff, "IRQ_STATUS with the error held in the core");
+    write_register(IRQ_ENABLE, IRQ_DONE);
+    $display("case %s: ERROR set by STATUS %h, cleared by writing 1, cfg_irq against both enable bits", case_name, errors);
+  endtask
+
   task automatic report_figures(bit rate);
     int beats;
     beats = u_write_slave.log_time.size();
@@ -965,7 +1043,16 @@
     expect_register(RECORD_COUNT, 32'h12bb_56dd, 32'hffff_ffff, "RECORD_COUNT after a write of bytes 0 and 2");
     write_register(RECORD_COUNT, 32'h0);
     write_register(IRQ_ENABLE, 32'hffff_ffff);
-    expect_register(IRQ_ENABLE, 32'h1, 32'hffff_ffff, "IRQ_ENABLE written with ones");
+    expect_register(IRQ_ENABLE, IRQ_BOTH, 32'hffff_ffff, "IRQ_ENABLE written with ones");
+    write_register(IRQ_ENABLE, 32'h0, 4'b1110);
+    expect_register(IRQ_ENABLE, IRQ_BOTH, 32'hffff_ffff, "IRQ_ENABLE after a write of zeros without byte 0");
+    write_register(IRQ_ENABLE, 32'h0);
+    write_register(IRQ_ENABLE, 32'hffff_ffff, 4'b1110);
+    expect_register(IRQ_ENABLE, 32'h0, 32'hffff_ffff, "IRQ_ENABLE after a write of ones without byte 0");
+    write_register(IRQ_ENABLE, IRQ_ERROR);
+    expect_register(IRQ_ENABLE, IRQ_ERROR, 32'hffff_ffff, "IRQ_ENABLE written with bit 1 alone");
+    write_register(IRQ_ENABLE, IRQ_DONE);
+    expect_register(IRQ_ENABLE, IRQ_DONE, 32'hffff_ffff, "IRQ_ENABLE written with bit 0 alone");
     write_register(IRQ_ENABLE, 32'h0);
     read_register(CONTEXTS, contexts);
     write_register(CONTEXTS, ~contexts);
@@ -1040,8 +1127,8 @@
     load_case(name);
     place_case();
     program_job(1'b0);
-    write_register(IRQ_ENABLE, 32'h1);
-    write_register(IRQ_STATUS, 32'h1);
+    write_register(IRQ_ENABLE, IRQ_DONE);
+    write_register(IRQ_STATUS, IRQ_BOTH);
   endtask
 
   // runs
@@ -1194,6 +1281,10 @@
     write_error_burst = 0;
     run_case("backpressure_tile2", -1, 1'b0, RESPONSE_ERROR);
     write_error_burst = -1;
+    read_error_beat = 37;
+    run_error_during_job("backpressure_tile2");
+    read_error_beat = -1;
+    run_error_edges();
 
     // write channel held for long stretches while the tiles run ahead into the third window
     quiet_noc();
@@ -1206,6 +1297,144 @@
     write_hold_period_beats = 0;
   endtask
 
+  // with IRQ_ENABLE bit 1 alone, a read error raises cfg_irq while the job runs on
+  task automatic run_error_during_job(string name);
+    logic [31:0] status;
+    prepare_job(name);
+    write_register(IRQ_ENABLE, IRQ_ERROR);
+    start_job();
+    wait_for_interrupt();
+    read_register(STATUS, status);
+    if ((status & (BUSY | STICKY)) != (BUSY | RESPONSE_ERROR)) begin
+      fail($sformatf("STATUS %h when a read error raised cfg_irq, expected BUSY and RESPONSE_ERROR", status));
+    end
+    expect_register(IRQ_STATUS, IRQ_ERROR, 32'hffff_ffff, "IRQ_STATUS when a read error raised cfg_irq");
+    $display("case %s: cfg_irq %0.1f core cycles after the read error response, with the job running",
+             name, (irq_rise_time - read_error_time) / period_ns);
+    wait_until_idle();
+    check_traffic_done();
+    expect_irq(1'b1, "ERROR pending at the job's end, IRQ_ENABLE bit 1 alone");
+    expect_register(STATUS, RESPONSE_ERROR | DONE, 32'hffff_ffff, "STATUS after a job with a read error");
+    expect_register(IRQ_STATUS, IRQ_BOTH, 32'hffff_ffff, "IRQ_STATUS after a job with a read error");
+    check_y();
+    write_register(IRQ_STATUS, IRQ_BOTH);
+    write_register(IRQ_ENABLE, IRQ_DONE);
+    expect_irq(1'b0, "both IRQ_STATUS bits cleared");
+  endtask
+
+  // The same short job with a read error, repeated on a quiet NoC, so that its edges repeat from
+  // the START's response on. A W1C of ERROR is answered an edge before, at and after the edge at
+  // which the error sets ERROR, and the set must win at its own edge; a read of STATUS samples the
+  // error bit in the cycles before and after that edge, and the bit must rise with ERROR.
+  task automatic run_error_edges();
+    longint start_edge;
+    longint rise;
+    longint write_edges;
+    longint read_edges;
+    longint response;
+    logic [31:0] data;
+    int write_tries [3] = '{1, -1, 0};
+    int read_tries [2] = '{0, -1};
+    quiet_noc();
+    read_error_beat = 0;
+
+    // the edge at which cfg_irq rises, and the edges that a write and a read take, from a job
+    // without a clear
+    start_error_job();
+    start_edge = response_edge;
+    @(posedge cfg_clk);
+    write_register(IRQ_STATUS, 32'h0);
+    write_edges = response_edge - start_edge - 1;
+    response = response_edge;
+    @(posedge cfg_clk);
+    read_register(IRQ_STATUS, data);
+    read_edges = read_response_edge - response - 1;
+    wait_until_idle();
+    rise = irq_rise_edge - start_edge;
+    expect_register(IRQ_STATUS, IRQ_BOTH, 32'hffff_ffff, "IRQ_STATUS after a read error in the x load");
+    if (irq_rise_edge < 0 || rise <= write_edges + read_edges + 4) begin
+      fail($sformatf("cfg_irq rose %0d edges after START, too early for the tries", rise));
+      return;
+    end
+
+    foreach (write_tries[index]) begin
+      start_error_job();
+      start_edge = response_edge;
+      repeat (rise - 1 + write_tries[index] - write_edges) @(posedge cfg_clk);
+      write_register(IRQ_STATUS, IRQ_ERROR);
+      response = response_edge - start_edge;
+      wait_until_idle();
+      read_register(IRQ_STATUS, data);
+      if (response != rise - 1 + write_tries[index]) begin
+        fail($sformatf("W1C of ERROR answered %0d edges after START, not %0d", response, rise - 1 + write_tries[index]));
+      end
+      check_error_rise(start_edge, rise);
+      if (data != (write_tries[index] <= 0 ? IRQ_BOTH : IRQ_DONE)) begin
+        fail($sformatf("IRQ_STATUS %h after a W1C of ERROR answered %0d edges after START, cfg_irq at %0d",
+                       data, response, rise));
+      end
+    end
+
+    foreach (read_tries[index]) begin
+      start_error_job();
+      start_edge = response_edge;
+      repeat (rise + read_tries[index] - read_edges) @(posedge cfg_clk);
+      read_register(STATUS, data);
+      response = read_response_edge - start_edge;
+      wait_until_idle();
+      if (response != rise + read_tries[index]) begin
+        fail($sformatf("read of STATUS answered %0d edges after START, not %0d", response, rise + read_tries[index]));
+      end
+      check_error_rise(start_edge, rise);
+      if ((data & RESPONSE_ERROR) != (read_tries[index] == 0 ? RESPONSE_ERROR : 32'h0)) begin
+        fail($sformatf("STATUS %h answered %0d edges after START, cfg_irq at %0d: RESPONSE_ERROR and ERROR apart",
+                       data, response, rise));
+      end
+    end
+    $display("case error_edges: ERROR and RESPONSE_ERROR set together %0d cfg_clk edges after START, the set wins over a W1C",
+             rise - 2);
+
+    // an accepted START leaves ERROR, which the last try left pending, on the same job without
+    // the read error
+    read_error_beat = -1;
+    write_register(IRQ_STATUS, IRQ_DONE);
+    expect_irq(1'b1, "ERROR pending, IRQ_ENABLE bit 1 alone");
+    start_job();
+    expect_register(IRQ_STATUS, IRQ_ERROR, 32'hffff_ffff, "IRQ_STATUS after a START with ERROR pending");
+    if (cfg_irq !== 1'b1) begin
+      fail("cfg_irq fell at a START with ERROR pending");
+    end
+    wait_until_idle();
+    check_traffic_done();
+    expect_register(STATUS, DONE, 32'hffff_ffff, "STATUS after a job without an error");
+    expect_register(IRQ_STATUS, IRQ_BOTH, 32'hffff_ffff, "IRQ_STATUS after a job started with ERROR pending");
+
+    // DONE pending alone
+    write_register(IRQ_STATUS, IRQ_ERROR);
+    expect_irq(1'b0, "DONE pending, IRQ_ENABLE bit 1 alone");
+    write_register(IRQ_ENABLE, IRQ_BOTH);
+    expect_irq(1'b1, "DONE pending, both IRQ_ENABLE bits");
+    write_register(IRQ_STATUS, IRQ_DONE);
+    write_register(IRQ_ENABLE, IRQ_DONE);
+    expect_irq(1'b0, "both IRQ_STATUS bits cleared");
+  endtask
+
+  task automatic start_error_job();
+    prepare_job("sizes_empty_job");
+    write_register(IRQ_ENABLE, IRQ_ERROR);
+    start_job();
+    irq_rise_edge = -1;
+  endtask
+
+  function automatic void check_error_rise(longint start_edge, longint rise);
+    if (irq_rise_edge < 0) begin
+      fail($sformatf("cfg_irq never rose, %0d edges after START in the first job", rise));
+    end
+    else if (irq_rise_edge - start_edge != rise) begin
+      fail($sformatf("cfg_irq rose %0d edges after START, %0d in the first job", irq_rise_edge - start_edge, rise));
+    end
+  endfunction
+
   task automatic run_core_reset();
     logic [31:0] status;
     logic [31:0] irq_status;
@@ -1298,10 +1527,15 @@
     logic [31:0] data;
     logic [31:0] status;
 
-    // minimum cfg reset in mid-job: the job runs on, the registers read their reset values
+    // minimum cfg reset in mid-job: the job runs on, the registers read their reset values; a read
+    // error at the first x beat sets ERROR ahead of the reset, which clears it, and the error
+    // that the core holds does not set it again
     prepare_job("reset_job");
+    read_error_beat = 0;
     start_job();
     wait_for_traffic(loaded_x_beats + 4, 1);
+    read_error_beat = -1;
+    expect_register(IRQ_STATUS, IRQ_ERROR, 32'hffff_ffff, "IRQ_STATUS after a read error in the x load");
     @(posedge cfg_clk);
     hold_cfg_reset(CFG_RESET_CYCLES);
     read_register(JOB_ADDRESS[0], data);
@@ -1476,6 +1710,13 @@
     scan_en = 1'b0;
     scan_in = 20'd0;
     core_cycle = 0;
+    cfg_edge = 0;
+    response_edge = -1;
+    read_response_edge = -1;
+    irq_rise_edge = -1;
+    irq_before = 1'b0;
+    irq_rise_time = 0;
+    read_error_time = 0;
     case_name = "bench";
     quiet_noc();
     x_region_start = 0;
