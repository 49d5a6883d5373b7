module gather_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   gat_req_valid = 8'd0;
  logic [95:0]  gat_req_column = '0;
  logic [7:0]   gat_req_credit;
  logic [7:0]   gat_rsp_valid;
  logic [255:0] gat_rsp_data;
  logic         xload_valid = 1'b0;
  logic [7:0]   xload_word = 8'd0;
  logic [511:0] xload_data = '0;
  logic [3:0]   gather_replay_inc;

  gather dut (.*);

  always #5 clk = ~clk;

  logic [31:0] x_entry [0:4095];
  int          cycle = 0;
  int          errors = 0;
  int          credit [8];
  int          blocked [8];
  int          replays = 0;
  int          latency_min = 1000;
  int          latency_max = 0;
  int          responses = 0;
  int          last_response [8];

  typedef struct {
    int column;
    int sent;
  } request_t;

  int       stimulus [8][$];
  request_t pending [8][$];
  bit       offer [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tile model: request register, credit counter, response input register
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      int next_credit;
      next_credit = credit[t] + (rst_n ? int'(gat_req_credit[t]) : 0);
      if (rst_n && gat_rsp_valid[t]) begin
        if (pending[t].size() == 0) begin
          $error("tile %0d: response without request", t);
          errors++;
        end
        else begin
          request_t expected;
          int latency;
          expected = pending[t].pop_front();
          latency = cycle - expected.sent;
          responses++;
          last_response[t] = cycle;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (gat_rsp_data[32*t +: 32] !== x_entry[expected.column]) begin
            $error("tile %0d: column %0d gave %h, expected %h", t, expected.column, gat_rsp_data[32*t +: 32], x_entry[expected.column]);
            errors++;
          end
        end
      end
      gat_req_valid[t] <= 1'b0;
      if (rst_n && offer[t] && stimulus[t].size() != 0) begin
        if (next_credit == 0) begin
          blocked[t]++;
        end
        else begin
          request_t sent;
          sent.column = stimulus[t].pop_front();
          sent.sent = cycle;
          pending[t].push_back(sent);
          gat_req_valid[t] <= 1'b1;
          gat_req_column[12*t +: 12] <= 12'(sent.column);
          next_credit--;
        end
      end
      if (next_credit > 8 || next_credit < 0) begin
        $error("tile %0d: credit count %0d", t, next_credit);
        errors++;
      end
      credit[t] = next_credit;
    end
    if (rst_n) begin
      replays <= replays + int'(gather_replay_inc);
    end
  end

  task automatic wait_idle();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = 1'b0;
      for (int t = 0; t < 8; t++) begin
        if (stimulus[t].size() != 0 || pending[t].size() != 0) busy = 1'b1;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic clear_figures();
    @(negedge clk);
    replays = 0;
    latency_min = 1000;
    latency_max = 0;
    responses = 0;
    for (int t = 0; t < 8; t++) blocked[t] = 0;
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic load_beat(int beat);
    xload_valid = 1'b1;
    xload_word = 8'(beat);
    for (int i = 0; i < 16; i++) begin
      xload_data[32*i +: 32] = x_entry[16*beat + i];
    end
    @(negedge clk);
    xload_valid = 1'b0;
  endtask

  // one request per tile in the same cycle
  task automatic burst(int columns [8], bit active [8]);
    for (int t = 0; t < 8; t++) begin
      offer[t] = active[t];
      if (active[t]) stimulus[t].push_back(columns[t]);
    end
    @(negedge clk);
    for (int t = 0; t < 8; t++) offer[t] = 1'b0;
    wait_idle();
  endtask

  initial begin
    int columns [8];
    bit active [8];
    bit all [8];

    for (int t = 0; t < 8; t++) begin
      credit[t] = 8;
      offer[t] = 1'b0;
      all[t] = 1'b1;
    end
    for (int i = 0; i < 4096; i++) begin
      x_entry[i] = $urandom();
    end

    repeat (4) @(negedge clk);
    check(!$isunknown({gat_req_credit, gat_rsp_valid, gather_replay_inc}), "control output unknown in reset");
    rst_n = 1'b1;
    @(negedge clk);

    // x load, with a gap
    for (int k = 0; k < 256; k++) begin
      load_beat(k);
      if (k == 100) @(negedge clk);
    end
    repeat (2) @(negedge clk);

    // unconflicted latency, one tile at a time
    clear_figures();
    for (int t = 0; t < 8; t++) begin
      for (int u = 0; u < 8; u++) active[u] = (u == t);
      columns[t] = $urandom_range(4095);
      burst(columns, active);
    end
    check(latency_min == 4 && latency_max == 4, $sformatf("single latency %0d..%0d, expected 4", latency_min, latency_max));
    check(replays == 0, "replays on single requests");

    // eight tiles on eight banks
    clear_figures();
    for (int t = 0; t < 8; t++) columns[t] = 8 * $urandom_range(511) + ((t + 3) % 8);
    burst(columns, all);
    check(latency_min == 4 && latency_max == 4, $sformatf("parallel latency %0d..%0d, expected 4", latency_min, latency_max));
    check(replays == 0, "replays without conflict");

    // one word for all, both halves
    clear_figures();
    for (int t = 0; t < 8; t++) columns[t] = 16 * 37 + 5 + 8 * (t % 2);
    burst(columns, all);
    check(latency_max == 4, $sformatf("merged latency %0d, expected 4", latency_max));
    check(replays == 0, $sformatf("%0d replays on a merged word", replays));

    // two words on one bank: the second group waits a cycle
    clear_figures();
    for (int t = 0; t < 8; t++) columns[t] = (t < 4) ? 16 * 3 + 2 : 16 * 200 + 10;
    burst(columns, all);
    check(latency_min == 4 && latency_max == 5, $sformatf("two-word latency %0d..%0d, expected 4..5", latency_min, latency_max));
    check(replays == 4, $sformatf("%0d replays on two words, expected 4", replays));

    // eight words on one bank
    clear_figures();
    for (int t = 0; t < 8; t++) columns[t] = 16 * (t * 30 + 1) + 6;
    burst(columns, all);
    check(latency_min == 4 && latency_max == 11, $sformatf("one-bank latency %0d..%0d, expected 4..11", latency_min, latency_max));
    check(replays == 28, $sformatf("%0d replays on one bank, expected 28", replays));

    // full rate without conflicts: eight credits cover the loop
    clear_figures();
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 200; i++) stimulus[t].push_back(8 * $urandom_range(511) + t);
      offer[t] = 1'b1;
    end
    wait_idle();
    for (int t = 0; t < 8; t++) begin
      offer[t] = 1'b0;
      check(blocked[t] == 0, $sformatf("tile %0d blocked %0d cycles without conflicts", t, blocked[t]));
    end
    check(latency_max == 4, $sformatf("streaming latency up to %0d", latency_max));
    check(replays == 0, "replays while streaming without conflicts");

    // two streams on one bank take turns
    clear_figures();
    for (int i = 0; i < 40; i++) begin
      stimulus[2].push_back(16 * (2 * i) + 4);
      stimulus[5].push_back(16 * (2 * i + 1) + 4);
    end
    offer[2] = 1'b1;
    offer[5] = 1'b1;
    wait_idle();
    offer[2] = 1'b0;
    offer[5] = 1'b0;
    check(last_response[2] - last_response[5] <= 1 && last_response[5] - last_response[2] <= 1,
          $sformatf("streams on one bank ended at %0d and %0d", last_response[2], last_response[5]));
    check(replays >= 40, $sformatf("%0d replays on two streams", replays));

    // the pointer stays past the last winner while the bank idles, on every bank
    for (int b = 0; b < 8; b++) begin
      for (int u = 0; u < 8; u++) active[u] = (u == 3);
      columns[3] = 16 * 9 + b;
      burst(columns, active);
      clear_figures();
      for (int u = 0; u < 8; u++) active[u] = (u == 1 || u == 6);
      columns[1] = 16 * 20 + b;
      columns[6] = 16 * 40 + b;
      burst(columns, active);
      check(last_response[6] < last_response[1] && replays == 1,
            $sformatf("bank %0d idle after tile 3 won: tile 6 answered at %0d, tile 1 at %0d, %0d replays, expected tile 6 first",
                      b, last_response[6], last_response[1], replays));
    end

    // random columns, random issue, x reloads in the middle
    clear_figures();
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 400; i++) stimulus[t].push_back((i % 50 < 10) ? 16 * $urandom_range(3) + $urandom_range(15) : $urandom_range(4095));
    end
    for (int c = 0; c < 1200; c++) begin
      for (int t = 0; t < 8; t++) offer[t] = ($urandom_range(99) < 85);
      if (c % 97 == 50) begin
        load_beat($urandom_range(255));
      end
      else begin
        @(negedge clk);
      end
    end
    for (int t = 0; t < 8; t++) offer[t] = 1'b1;
    wait_idle();
    check(responses == 3200, $sformatf("%0d responses, expected 3200", responses));
    check(replays > 0, "no replays on random traffic");
    $display("random traffic: %0d responses, %0d replays, latency %0d..%0d", responses, replays, latency_min, latency_max);

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
