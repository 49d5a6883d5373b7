module feeder_slot #(
  parameter int SLOT = 0
) (
  input  logic [1:0]  tile_count,
  input  logic [49:0] record,
  input  logic        present,
  input  logic [15:0] row_ends,
  input  logic [2:0]  start_position,
  input  logic [1:0]  start_distance,
  input  logic [11:0] row_base,
  output logic [63:0] enriched,
  output logic        column_error
);

  localparam logic [1:0] LINK = 2'd0;
  localparam logic [1:0] FINISHED = 2'd1;
  localparam logic [1:0] TAIL = 2'd2;
  localparam logic [1:0] HEAD = 2'd3;

  logic [2:0]  lane_mask;
  logic        valid;
  logic        empty;
  logic        xnan;
  logic [11:0] row;
  logic [2:0]  ends_before;

  // start of the open row
  logic [2:0]  first_position;
  logic [1:0]  first_distance;

  // end of the row, searched in this beat and the next
  logic        end_found;
  logic [3:0]  end_position;
  logic [4:0]  end_span;
  logic        part_end;

  // lanes and wave distance
  logic [2:0]  lane;
  logic [2:0]  start_lane;
  logic [2:0]  end_lane;
  logic [1:0]  beats_apart;
  logic signed [6:0] waves_apart;
  logic [2:0]  head_first;
  logic        carry_in;
  logic [1:0]  destination;

  always_comb begin
    case (tile_count)
      2'd0: lane_mask = 3'd0;
      2'd1: lane_mask = 3'd1;
      default: lane_mask = 3'd7;
    endcase

    valid = record[49];
    empty = !valid;
    xnan = valid && record[47:44] != 4'd0;
    column_error = present && xnan;

    first_position = start_position;
    first_distance = start_distance;
    ends_before = '0;
    for (int q = 0; q < SLOT; q++) begin
      if (row_ends[q]) begin
        first_position = 3'(q + 1);
        first_distance = 2'd0;
      end
      ends_before = ends_before + 3'(row_ends[q]);
    end
    row = row_base + 12'(ends_before);

    end_found = 1'b0;
    end_position = 4'd0;
    for (int q = 15; q >= SLOT; q--) begin
      if (row_ends[q]) begin
        end_found = 1'b1;
        end_position = 4'(q);
      end
    end
    end_span = 5'(end_position) - 5'(SLOT);
    part_end = present && end_found && end_span <= 5'(lane_mask);

    lane = 3'(SLOT) & lane_mask;
    start_lane = first_position & lane_mask;
    end_lane = end_position[2:0] & lane_mask;
    beats_apart = 2'(end_position[3]) + first_distance;
    case (tile_count)
      2'd0: waves_apart = 7'({beats_apart, 3'd0}) + 7'(end_position[2:0]) - 7'(first_position);
      2'd1: waves_apart = 7'({beats_apart, 2'd0}) + 7'(end_position[2:1]) - 7'(first_position[2:1]);
      default: waves_apart = 7'(beats_apart);
    endcase

    // reduction roles, written on the record that ends the part
    head_first = (end_lane + 3'd1 > start_lane) ? end_lane + 3'd1 : start_lane;
    if (waves_apart >= 7'sd2) begin
      head_first = end_lane + 3'd1;
    end
    if (waves_apart == 7'sd0 || end_lane == lane_mask) begin
      carry_in = lane != ((waves_apart == 7'sd0) ? start_lane : 3'd0);
      destination = (lane == end_lane) ? FINISHED : LINK;
    end
    else if (lane <= end_lane) begin
      carry_in = lane != 3'd0;
      destination = (lane == end_lane) ? TAIL : LINK;
    end
    else begin
      carry_in = lane != head_first;
      destination = (lane == lane_mask) ? HEAD : LINK;
    end
    if (!part_end) begin
      carry_in = 1'b0;
      destination = LINK;
    end

    enriched = {1'b0, row, destination, carry_in, part_end, empty, present, xnan, record[43:32], record[31:0]};
  end

endmodule
