  // the tile's neighbours as the interface allows them: no reset after the first, a record only
  // with a stream credit (eight, each back a cycle after str_credit, as the dealer keeps them)
  // and with its roles only on a part's last record, and one gather credit and one response
  // for each request, each after it and the response no earlier than the credit, which the
  // spine pulses at the grant
  reg [3:0] stream_credits = 4'd8;
  reg       credit_returned = 1'b0;
  reg [4:0] credits_owed = 5'd0;
  reg [4:0] responses_owed = 5'd0;

  always @(posedge clock) begin
    if (ticks >= 8'd16) begin
      stream_credits <= stream_credits - {3'd0, in_str_valid_taken} + {3'd0, credit_returned};
      credit_returned <= gold_str_credit;
      credits_owed <= credits_owed + {4'd0, gold_gat_req_valid} - {4'd0, in_gat_req_credit_taken};
      responses_owed <= responses_owed + {4'd0, gold_gat_req_valid} - {4'd0, in_gat_rsp_valid_taken};
    end
  end

  always @(*) begin
    if (ticks < 8'd17) begin
      assume (!in_str_valid_taken && !in_gat_req_credit_taken && !in_gat_rsp_valid_taken);
    end else begin
      assume (reset_taken);
    end
    if (stream_credits == 4'd0) begin
      assume (!in_str_valid_taken);
    end
    if (in_str_valid_taken && !in_str_part_end_taken) begin
      assume (!in_str_carry_in_taken && in_str_dest_taken == 2'd0);
    end
    if (credits_owed == 5'd0) begin
      assume (!in_gat_req_credit_taken);
    end
    if (responses_owed <= credits_owed) begin
      assume (!in_gat_rsp_valid_taken);
    end
  end
