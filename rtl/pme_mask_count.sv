module pme_mask_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        count_valid,
  input  logic        count_sweep,
  input  logic        count_record_end,
  input  logic        count_sweep_end,
  input  logic        count_mask_enable,
  input  logic [17:0] counts,

  input  logic        cmd_clear_counters,
  input  logic        cmd_load_counters,
  input  logic        cmd_clear_flags,
  input  logic [23:0] cfg_min_records,
  input  logic [23:0] cfg_ratio,
  input  logic [23:0] cfg_load_records,
  input  logic [23:0] cfg_load_hits,

  output logic [23:0] records,
  output logic [71:0] wf_hits,
  output logic [95:0] pix_hits,
  output logic [47:0] over,
  output logic [2:0]  fail_flags,
  output logic        over_loaded
);

  // counter clock gate
  logic       count_clk;
  logic [3:0] evaluate;

  pme_clock_gate u_gate (
    .clk         (clk),
    .enable      (count_valid || cmd_clear_counters || cmd_load_counters || (evaluate != 4'b0000)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  logic ingest_count;
  logic sweep_count;
  logic record_end;

  assign ingest_count = count_valid && !count_sweep;
  assign sweep_count = count_valid && count_sweep;
  assign record_end = ingest_count && count_record_end;

  // pixel hits, saturating
  // the sum is formed from the held count, so a clear command only selects at the end
  logic [95:0] pix_hits_next;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [32:0] sum;
      logic [31:0] grown;
      sum = {1'b0, pix_hits[32*k +: 32]} + {27'd0, counts[6*k +: 6]};
      grown = ingest_count ? (sum[31:0] | {32{sum[32]}}) : pix_hits[32*k +: 32];
      pix_hits_next[32*k +: 32] = cmd_clear_counters ? {26'd0, counts[6*k +: 6] & {6{ingest_count}}} : grown;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_hits <= '0;
    end else begin
      pix_hits <= pix_hits_next;
    end
  end

  // records and waveform hits
  // a full record counter halves both sides to keep the ratio
  logic [2:0] record_hit;
  logic [2:0] hit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      hit[k] = record_hit[k] || (counts[6*k +: 6] != 6'd0);
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_hit <= 3'b000;
    end else if (record_end) begin
      record_hit <= 3'b000;
    end else if (ingest_count) begin
      record_hit <= hit;
    end
  end

  // a command and a record end in one cycle apply in that order, so the record is kept
  logic [23:0] records_base;
  logic        records_full;
  logic        record_counted;
  logic [23:0] records_next;

  assign records_base = cmd_load_counters ? cfg_load_records : (cmd_clear_counters ? 24'd0 : records);
  assign records_full = cmd_load_counters ? (cfg_load_records == 24'hff_ffff) : (!cmd_clear_counters && (records == 24'hff_ffff));
  assign record_counted = record_end && count_mask_enable;
  assign records_next = !record_counted ? records_base : (records_full ? 24'h80_0000 : records_base + 24'd1);

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= 24'd0;
    end else begin
      records <= records_next;
    end
  end

  logic [71:0] wf_hits_next;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [23:0] base;
      logic [24:0] sum;
      base = cmd_load_counters ? cfg_load_hits : (cmd_clear_counters ? 24'd0 : wf_hits[24*k +: 24]);
      sum = {1'b0, base} + {24'd0, hit[k]};
      if (record_counted && records_full) begin
        wf_hits_next[24*k +: 24] = sum[24:1];
      end else if (record_counted) begin
        wf_hits_next[24*k +: 24] = sum[23:0];
      end else begin
        wf_hits_next[24*k +: 24] = base;
      end
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      wf_hits <= '0;
    end else begin
      wf_hits <= wf_hits_next;
    end
  end

  // sweep counts, loaded into OVER when the sweep's last counts arrive
  logic [44:0] sweep_sum;
  logic [44:0] sweep_total;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      sweep_total[15*k +: 15] = sweep_sum[15*k +: 15] + {9'd0, counts[6*k +: 6]};
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_sum <= '0;
      over      <= '0;
    end else if (sweep_count && count_sweep_end) begin
      sweep_sum <= '0;
      for (int k = 0; k < 3; k++) begin
        over[16*k +: 16] <= {1'b0, sweep_total[15*k +: 15]};
      end
    end else if (sweep_count) begin
      sweep_sum <= sweep_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_loaded <= 1'b0;
    end else begin
      over_loaded <= sweep_count && count_sweep_end;
    end
  end

  // fail test after a counted record
  // the test works from the counters, RATIO and MIN_RECORDS of the record's own end, held here,
  // so that a request whose commands or configuration come after that end cannot change it;
  // records end at least eight cycles apart, so one set of holding registers serves
  // one 8 x 24 multiplier serves the three regions in turn, as two nibble products from a held ratio
  // and an add-and-compare stage, and the flags are set together
  logic [23:0] test_records;
  logic [71:0] test_hits;
  logic [23:8] test_ratio;
  logic        test_min_met;
  logic        test_cleared;
  logic [7:0]  ratio;
  logic [27:0] product_low;
  logic [27:0] product_high;
  logic [31:0] product;
  logic [1:0]  fail_pending;
  logic [23:0] compare_hits;
  logic        above;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_records <= 24'd0;
      test_hits    <= '0;
      test_ratio   <= 16'd0;
      test_min_met <= 1'b0;
    end else if (record_counted) begin
      test_records <= records_next;
      test_hits    <= wf_hits_next;
      test_ratio   <= cfg_ratio[23:8];
      test_min_met <= records_next >= cfg_min_records;
    end
  end

  always_comb begin
    if (evaluate[1]) begin
      compare_hits = test_hits[23:0];
    end else if (evaluate[2]) begin
      compare_hits = test_hits[47:24];
    end else begin
      compare_hits = test_hits[71:48];
    end
  end

  assign product = {4'd0, product_low} + {product_high, 4'd0};
  assign above = {compare_hits, 8'd0} > product;

  // region 0's ratio is taken in the record's own cycle, the others from the held copy
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate     <= 4'b0000;
      ratio        <= 8'd0;
      product_low  <= 28'd0;
      product_high <= 28'd0;
      fail_pending <= 2'b00;
    end else begin
      evaluate     <= {evaluate[2:0], record_counted};
      ratio        <= evaluate[0] ? test_ratio[15:8] : (evaluate[1] ? test_ratio[23:16] : cfg_ratio[7:0]);
      product_low  <= ratio[3:0] * test_records;
      product_high <= ratio[7:4] * test_records;
      if (evaluate[1]) begin
        fail_pending[0] <= above;
      end
      if (evaluate[2]) begin
        fail_pending[1] <= above;
      end
    end
  end

  // a CLEAR_FLAGS after the record's end, up to the cycle of its result, drops that result;
  // one in the record's own cycle comes before the record and keeps it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_cleared <= 1'b0;
    end else if (record_counted) begin
      test_cleared <= 1'b0;
    end else if (cmd_clear_flags) begin
      test_cleared <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= 3'b000;
    end else if (cmd_clear_flags) begin
      fail_flags <= 3'b000;
    end else if (evaluate[3] && test_min_met && !test_cleared) begin
      fail_flags <= fail_flags | {above, fail_pending};
    end
  end

endmodule
