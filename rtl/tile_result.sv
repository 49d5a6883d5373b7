module tile_result #(
  parameter int DEPTH = 6
) (
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [31:0] push_value,
  input  logic [11:0] push_row,
  input  logic [1:0]  push_kind,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_value,
  output logic [11:0] res_row,
  output logic [1:0]  res_kind,
  output logic        busy
);

  // Entry 0 drives the port, so the queue shifts toward it on each transfer.
  logic             reset;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0][45:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic             transfer;
  logic [DEPTH-1:0] valid_after_pop;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] push_slot;

  assign reset = !rst_n;
  assign transfer = res_valid && res_ready;
  assign valid_after_pop = transfer ? valid >> 1 : valid;

  assign push_slot = push ? ~valid_after_pop & {valid_after_pop[DEPTH-2:0], 1'b1} : '0;
  assign load = push_slot | (transfer ? valid >> 1 : '0);

  always_ff @(posedge root_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= push ? {valid_after_pop[DEPTH-2:0], 1'b1} : valid_after_pop;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(root_clk),
      .enable(load[i] | reset),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        if (push_slot[i]) begin
          entry[i] <= {push_value, push_row, push_kind};
        end else if (transfer) begin
          entry[i] <= entry[i+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        if (push_slot[i]) begin
          entry[i] <= {push_value, push_row, push_kind};
        end
      end
    end
  end

  assign res_valid = valid[0];
  assign res_value = entry[0][45:14];
  assign res_row = entry[0][13:2];
  assign res_kind = entry[0][1:0];
  assign busy = valid[0];

  always_ff @(posedge root_clk) begin
    if (rst_n) begin
      assert (!(push && valid_after_pop[DEPTH-1])) else $error("result queue overflow");
    end
  end

endmodule
