package pme_bench_pkg;

  import pme_model_pkg::*;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        other_waits;
  } ahb_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    bit        done;
    int        waits;
  } ahb_result_t;

  typedef struct packed {
    bit [63:0] data;
    bit        last;
  } beat_t;

  function automatic ahb_request_t transfer(bit write, bit [15:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2,
                                            bit [1:0] trans = NONSEQ, bit sel = 1'b1, int other_waits = 0);
    ahb_request_t request;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.other_waits = other_waits;
    return request;
  endfunction

  function automatic beat_t make_beat(bit [15:0] c0, bit [15:0] c1, bit [15:0] c2, bit [15:0] c3, bit last = 1'b0);
    beat_t beat;
    beat.data = {c3, c2, c1, c0};
    beat.last = last;
    return beat;
  endfunction

  function automatic bit [15:0] random_codes(int tallest = 63);
    int low = $urandom_range(0, 63);
    int high = low + $urandom_range(0, tallest);
    bit [15:0] codes;
    if (high > 63) high = 63;
    codes = {8'(high * 4 + $urandom_range(0, 3)), 8'(low * 4 + $urandom_range(0, 3))};
    if ($urandom_range(0, 7) == 0) codes = {codes[7:0], codes[15:8]};
    return codes;
  endfunction

  // a trace that drifts slowly around mid-screen, with a glitch now and then
  function automatic bit [15:0] trace_codes(int x);
    int phase = x % 128;
    int center = 16 + (phase < 64 ? phase / 2 : (127 - phase) / 2);
    int spread = $urandom_range(0, 2);
    int low = center - spread;
    int high = center + spread;
    if ($urandom_range(0, 31) == 0) high = $urandom_range(center, 63);
    if ($urandom_range(0, 31) == 0) low = $urandom_range(0, center);
    return {8'(high * 4 + $urandom_range(0, 3)), 8'(low * 4 + $urandom_range(0, 3))};
  endfunction

  function automatic bit [31:0] envelope_word(int c, int word);
    bit [31:0] value = '0;
    if (word == 0) begin
      value |= interval_field(46 + c % 9, 63, 1'b1);
      value |= interval_field(0, 4 + c % 6, 1'b1) << 16;
      // bits without a function are stored too
      value[15:13] = 3'(c);
      value[31:29] = 3'(c >> 3);
    end else begin
      value = interval_field(28, 36, c >= 96 && c < 160);
      value[31:13] = 19'(c * 977);
    end
    return value;
  endfunction

  function automatic bit [31:0] rows_word(int word);
    return word == 0 ? (interval_field(0, 31, 1'b1) | (interval_field(32, 63, 1'b1) << 16)) : interval_field(0, 63, 1'b1);
  endfunction

  function automatic bit [31:0] small_word(int word);
    return word == 0 ? (interval_field(0, 15, 1'b1) | (interval_field(48, 63, 1'b1) << 16)) : interval_field(20, 40, 1'b1);
  endfunction

  // every column's three intervals differ from those of every other column
  function automatic bit [31:0] distinct_word(int c, int word);
    bit [31:0] value = '0;
    for (int region = 0; region < 3; region++)
      if ((region == 2) == (word == 1))
        value |= interval_field((7 * c + 21 * region) % 50, (7 * c + 21 * region) % 50 + 3 + (5 * c + region) % 11, 1'b1)
                 << (region == 1 ? 16 : 0);
    return value;
  endfunction

  typedef enum int { MASK_ROWS, MASK_ENVELOPE, MASK_HALVES, MASK_SCATTER, MASK_DISTINCT, MASK_REGION0 } mask_pattern_t;

  // half-column intervals for the regions
  function automatic bit [31:0] half_interval(int choice);
    case (choice)
      0:       return interval_field(0, 31, 1'b1);
      1:       return interval_field(32, 63, 1'b1);
      2:       return interval_field(0, 63, 1'b1);
      3:       return interval_field(1, 31, 1'b1);
      4:       return interval_field(32, 62, 1'b1);
      5:       return interval_field(0, 63, 1'b0);
      default: return interval_field(40, 20, 1'b1);
    endcase
  endfunction

  function automatic bit [31:0] halves_word(int c, int word);
    bit [8:0] choices;
    case ((c + c / 8) % 8)
      0:       choices = {3'd0, 3'd1, 3'd2};
      1:       choices = {3'd1, 3'd0, 3'd0};
      2:       choices = {3'd2, 3'd2, 3'd1};
      3:       choices = {3'd0, 3'd2, 3'd5};
      4:       choices = {3'd5, 3'd0, 3'd2};
      5:       choices = {3'd1, 3'd3, 3'd4};
      6:       choices = {3'd3, 3'd1, 3'd0};
      default: choices = {3'd2, 3'd4, 3'd6};
    endcase
    return word == 0 ? (half_interval(choices[8:6]) | (half_interval(choices[5:3]) << 16)) : half_interval(choices[2:0]);
  endfunction

  function automatic bit [31:0] random_interval();
    int low = $urandom_range(0, 63);
    int high = low + $urandom_range(0, 40);
    if (high > 63) high = 63;
    if ($urandom_range(0, 15) == 0) return interval_field(high, low > 0 ? low - 1 : 0, 1'b1);
    return interval_field(low, high, $urandom_range(0, 7) != 0);
  endfunction

  function automatic bit [31:0] scatter_word(int word);
    bit [31:0] value = word == 0 ? (random_interval() | (random_interval() << 16)) : random_interval();
    value[31:29] = 3'($urandom);
    return value;
  endfunction

  class pme_bench;

    virtual pme_pins vif;
    pme_model model;

    string  test_name = "workload";
    int     seed = 1;
    real    period_ns = 13.333;
    int     errors = 0;
    longint core_cycle = 0;
    longint fabric_cycle = 0;

    // AHB master
    ahb_request_t ahb_requests [$];
    ahb_result_t  ahb_results [$];
    bit           ahb_through_reset = 1'b0;
    bit           ahb_aborted = 1'b0;
    realtime      ahb_start_at = -1.0;

    // acquisition source
    beat_t  acq_queue [$];
    beat_t  acq_offered;
    bit     acq_hold = 1'b0;
    int     acq_spacing = 0;
    bit     acq_pause_on_sweep = 1'b0;
    longint acq_next_offer = 0;
    bit     acq_ready_seen = 1'b0;
    int     acq_accepted = 0;
    longint acq_cycles [$];

    // display sink
    int     disp_ready_percent = 100;
    bit     disp_bursts = 1'b0;
    int     disp_low_run = 0;
    int     disp_high_run = 0;
    bit     disp_valid_seen = 1'b0;
    bit [63:0] disp_data_seen = '0;
    bit     disp_last_seen = 1'b0;
    int     frames_expected = 0;
    bit     frame_capture = 1'b0;
    int     frame_beat = 0;
    int     frames_done = 0;
    int     stray_beats = 0;
    longint frame_first_cycle = 0;
    longint frame_last_cycle = 0;
    int     beat_errors = 0;
    bit     ready_steady = 1'b0;

    // core outputs
    bit     rst_n_seen = 1'b0;
    bit [2:0] mask_fail_seen = '0;
    bit     flags_may_clear = 1'b0;
    bit     core_resyncing = 1'b0;
    counters_t snapshot_expected;
    longint core_released = 0;
    longint ingest_held_until = 0;
    int     ingest_quiet = 0;
    longint mask_writes_from [$];
    longint mask_writes_to [$];

    function new(virtual pme_pins pins);
      vif = pins;
      model = new();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) $display("ERROR at %.1f ns, core cycle %0d: %s", $realtime, core_cycle, text);
      fail_limit();
    endfunction

    // a run that has gone this wrong stops, which also keeps runs with a mutant short
    function void fail_limit();
      if (errors + vif.ahb_violations >= 50) begin
        $display("BENCH FAIL: %0d errors in %s, run stopped", errors + vif.ahb_violations, test_name);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("%s: %s", test_name, text);
    endfunction

    function string response_name(bit error);
      if (error) return "ERROR";
      return "OKAY";
    endfunction

    task core_ticks(int count);
      repeat (count) @(posedge vif.clk);
      #1;
    endtask

    task fabric_ticks(int count);
      repeat (count) @(posedge vif.hclk);
      #1;
    endtask

    task count_core_cycles();
      forever begin
        @(posedge vif.clk);
        core_cycle++;
      end
    endtask

    task count_fabric_cycles();
      forever begin
        @(posedge vif.hclk);
        fabric_cycle++;
        fail_limit();
      end
    endtask

    task wait_accepted(int count, int limit = 5000);
      int waited = 0;
      while (acq_cycles.size() < count && waited < limit) begin
        core_ticks(1);
        waited++;
      end
      if (acq_cycles.size() < count) fail($sformatf("acquisition: beat %0d not accepted within %0d cycles", count, limit));
    endtask

    task wait_frame_beat(int beat, int limit = 5000);
      int waited = 0;
      while (frame_beat < beat && waited < limit) begin
        core_ticks(1);
        waited++;
      end
      if (frame_beat < beat) fail($sformatf("display: frame beat %0d not reached within %0d cycles", beat, limit));
    endtask

    // AHB-Lite master

    task drive_address(int index);
      if (index < ahb_requests.size()) begin
        vif.ahb_hsel = ahb_requests[index].sel;
        vif.ahb_htrans = ahb_requests[index].trans;
        vif.ahb_hwrite = ahb_requests[index].write;
        vif.ahb_haddr = ahb_requests[index].addr;
        vif.ahb_hsize = ahb_requests[index].size;
      end else begin
        vif.ahb_hsel = 1'b0;
        vif.ahb_htrans = IDLE;
        vif.ahb_hwrite = 1'b0;
        vif.ahb_hsize = 3'd2;
      end
    endtask

    // runs ahb_requests as one pipelined sequence; ahb_results keeps the responses
    task ahb_run();
      int address_index = 0;
      int data_index = -1;
      int other_left = 0;
      bit ready_now, resp_now;
      bit [31:0] rdata_now;
      ahb_result_t empty;
      empty = '{default: 0};
      ahb_results.delete();
      foreach (ahb_requests[index]) ahb_results.push_back(empty);
      ahb_aborted = 1'b0;
      // the top copies the drive just after each hclk edge, so a sequence starts exactly 1 ns after one
      if ($realtime != ahb_start_at) fabric_ticks(1);
      drive_address(0);
      forever begin
        ready_now = vif.data_phase_ours ? vif.ahb_hreadyout : vif.other_ready;
        rdata_now = vif.ahb_hrdata;
        resp_now = vif.ahb_hresp;
        fabric_ticks(1);
        if (!vif.hresetn && !ahb_through_reset) begin
          ahb_aborted = 1'b1;
          drive_address(ahb_requests.size());
          vif.data_phase_ours = 1'b0;
          vif.other_ready = 1'b1;
          break;
        end
        if (ready_now) begin
          if (data_index >= 0) begin
            ahb_results[data_index].rdata = rdata_now;
            ahb_results[data_index].error = resp_now;
            ahb_results[data_index].done = 1'b1;
          end
          data_index = address_index < ahb_requests.size() ? address_index : -1;
          if (data_index >= 0) begin
            vif.data_phase_ours = ahb_requests[data_index].sel;
            if (ahb_requests[data_index].write) vif.ahb_hwdata = ahb_requests[data_index].wdata;
            other_left = !ahb_requests[data_index].sel && ahb_requests[data_index].trans[1] ? ahb_requests[data_index].other_waits : 0;
            vif.other_ready = other_left == 0;
            address_index++;
          end else begin
            vif.data_phase_ours = 1'b0;
            vif.other_ready = 1'b1;
          end
          drive_address(address_index);
          if (data_index < 0) break;
        end else begin
          if (data_index >= 0) ahb_results[data_index].waits++;
          if (other_left > 0) begin
            other_left--;
            vif.other_ready = other_left == 0;
          end
        end
      end
    endtask

    task ahb_single(bit write, bit [15:0] addr, bit [31:0] wdata, bit [2:0] size, output ahb_result_t result);
      ahb_requests.delete();
      ahb_requests.push_back(transfer(write, addr, wdata, size));
      ahb_run();
      result = ahb_results[0];
    endtask

    task reg_write(bit [15:0] addr, bit [31:0] data);
      ahb_result_t result;
      ahb_single(1'b1, addr, data, 3'd2, result);
      if (ahb_aborted) return;
      if (result.error) fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, addr));
      if (is_config_register(addr)) begin
        model.write_register(addr, data);
        if (core_resyncing) model.deliver_config();
      end
    endtask

    task reg_read(bit [15:0] addr, output bit [31:0] data);
      ahb_result_t result;
      ahb_single(1'b0, addr, 0, 3'd2, result);
      if (result.error) fail($sformatf("read of 0x%04h got ERROR", addr));
      data = result.rdata;
    endtask

    task reg_expect(bit [15:0] addr, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== expected) fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    // acquisition source: a beat stays offered until accepted, whatever the queue does meanwhile
    task source();
      forever begin
        core_ticks(1);
        if (vif.acq_valid && acq_ready_seen && vif.rst_n) begin
          model.ingest_beat(acq_offered.data, acq_offered.last);
          acq_cycles.push_back(core_cycle);
          acq_accepted++;
          vif.acq_valid = 1'b0;
          acq_next_offer = core_cycle + acq_spacing - 1;
          if (acq_pause_on_sweep && model.sweep_due) acq_hold = 1'b1;
        end
        if (!vif.acq_valid && acq_queue.size() > 0 && !acq_hold && core_cycle >= acq_next_offer) begin
          acq_offered = acq_queue.pop_front();
          vif.acq_valid = 1'b1;
          vif.acq_data = acq_offered.data;
          vif.acq_last = acq_offered.last;
        end
        acq_ready_seen = vif.acq_ready;
      end
    endtask

    task queue_random_beats(int count, int record_length, int tallest = 63);
      for (int index = 0; index < count; index++)
        acq_queue.push_back(make_beat(random_codes(tallest), random_codes(tallest), random_codes(tallest), random_codes(tallest),
                                      record_length > 0 && index % record_length == record_length - 1));
    endtask

    task acq_wait_empty(int limit = 20000);
      int waited = 0;
      while ((acq_queue.size() > 0 || vif.acq_valid) && waited < limit) begin
        core_ticks(1);
        waited++;
      end
      if (waited >= limit) fail($sformatf("acquisition: %0d beats still waiting after %0d cycles", acq_queue.size(), limit));
    endtask

    // the last accepted beat has left the port buffer and the pipeline
    task acq_drain();
      acq_wait_empty();
      core_ticks(64);
      model.writes_landed();
    endtask

    // display sink
    task sink();
      forever begin
        core_ticks(1);
        if (!vif.rst_n) begin
          frames_expected = 0;
          frame_beat = 0;
          frame_capture = 1'b0;
          disp_valid_seen = 1'b0;
        end else if (disp_valid_seen && vif.disp_ready) begin
          if (frame_beat == 0) ready_steady = 1'b1;
          take_beat(disp_data_seen, disp_last_seen);
        end else if (disp_valid_seen && !vif.disp_ready) begin
          if (vif.disp_valid !== 1'b1 || vif.disp_data !== disp_data_seen || vif.disp_last !== disp_last_seen)
            fail($sformatf("display beat %0d changed or dropped while disp_ready was low", frame_beat));
        end
        // once a frame has started, disp_ready held high takes a beat at every edge to the frame's end
        if (vif.rst_n && frames_expected > 0 && frame_beat > 0 && ready_steady && vif.disp_ready && !disp_valid_seen)
          fail($sformatf("no beat presented at frame beat %0d with disp_ready held high since the first", frame_beat));
        if (!vif.disp_ready || frame_beat == 0) ready_steady = 1'b0;
        if (disp_low_run > 0) begin
          vif.disp_ready = 1'b0;
          disp_low_run--;
        end else if (disp_bursts) begin
          vif.disp_ready = 1'b1;
          if (disp_high_run > 0) disp_high_run--;
          else begin
            disp_low_run = $urandom_range(0, 40);
            disp_high_run = $urandom_range(1, 60);
          end
        end else begin
          vif.disp_ready = $urandom_range(0, 99) < disp_ready_percent;
        end
        disp_valid_seen = vif.disp_valid;
        disp_data_seen = vif.disp_data;
        disp_last_seen = vif.disp_last;
      end
    endtask

    function void take_beat(bit [63:0] data, bit last);
      int column = frame_beat / 8;
      int beat = frame_beat % 8;
      bit [7:0] wrong;
      if (frames_expected == 0) begin
        stray_beats++;
        if (stray_beats <= 3) fail($sformatf("display beat 0x%016h with no frame asked for", data));
        return;
      end
      if (frame_beat == 0) frame_first_cycle = core_cycle;
      frame_last_cycle = core_cycle;
      for (int m = 0; m < 8; m++) model.readback[column][8 * beat + m] = data[8 * m +: 8];
      if (!frame_capture) begin
        wrong = model.beat_mismatch(frame_beat, data);
        if (wrong != 0) begin
          beat_errors++;
          if (beat_errors <= 8)
            fail($sformatf("frame beat %0d (column %0d, rows %0d to %0d) is 0x%016h, model 0x%016h, rows wrong %b",
                           frame_beat, column, 8 * beat, 8 * beat + 7, data, model.beat_data(frame_beat), wrong));
          else errors++;
        end
      end
      if (last !== (frame_beat == FRAME_BEATS - 1)) fail($sformatf("disp_last is %b on beat %0d", last, frame_beat));
      frame_beat++;
      if (frame_beat == FRAME_BEATS) begin
        frame_beat = 0;
        frames_expected--;
        frames_done++;
        frame_capture = 1'b0;
        model.close_frame();
      end
    endfunction

    function void expect_frame(bit capture = 1'b0);
      if (frames_expected != 0) fail("a frame was asked for while another one was expected");
      frame_capture = capture;
      if (!capture) model.open_frame();
      frames_expected = 1;
    endfunction

    task wait_frames(int count, int limit = 30000);
      int waited = 0;
      while (frames_done < count && waited < limit) begin
        core_ticks(1);
        waited++;
      end
      if (frames_done < count) fail($sformatf("frame %0d did not complete within %0d cycles (beat %0d)", count, limit, frame_beat));
    endtask

    // core outputs that hold during a core reset, and fail flags that never run ahead of the model
    task core_monitor();
      forever begin
        core_ticks(1);
        if (!vif.rst_n && !rst_n_seen) begin
          if (vif.acq_ready !== 1'b0 || vif.disp_valid !== 1'b0 || vif.disp_last !== 1'b0 || vif.mask_fail !== 3'b000)
            fail($sformatf("core outputs during reset: acq_ready %b disp_valid %b disp_last %b mask_fail %b",
                           vif.acq_ready, vif.disp_valid, vif.disp_last, vif.mask_fail));
        end
        if (vif.rst_n && !rst_n_seen) core_released = core_cycle;
        if (vif.rst_n && rst_n_seen && core_cycle > 64) begin
          if ($isunknown({vif.acq_ready, vif.disp_valid, vif.disp_last, vif.mask_fail})) fail("unknown value on a core control output");
          if (vif.disp_last === 1'b1 && vif.disp_valid !== 1'b1) fail("disp_last high with no beat presented");
          // the clear pass after a reset and a commanded clear or sweep keep ingest off for their 512 grants
          if (vif.acq_ready === 1'b1 && core_cycle - core_released < 512)
            fail($sformatf("acq_ready high %0d cycles after the core reset ended, inside the clear pass", core_cycle - core_released));
          if (vif.acq_ready === 1'b1 && core_cycle < ingest_held_until)
            fail($sformatf("acq_ready high %0d cycles before a commanded clear or sweep can end", ingest_held_until - core_cycle));
          // with ingest idle and its port open, every record has ended in the design too
          ingest_quiet = vif.acq_ready === 1'b1 && !(vif.acq_valid && acq_ready_seen) ? ingest_quiet + 1 : 0;
          if (ingest_quiet >= 64 && !flags_may_clear && vif.mask_fail !== model.flags)
            fail($sformatf("mask_fail %b after %0d idle cycles, model %b", vif.mask_fail, ingest_quiet, model.flags));
          if ((vif.mask_fail & ~model.flags) != 0) fail($sformatf("mask_fail is %b but the model has flags %b", vif.mask_fail, model.flags));
          if ((mask_fail_seen & ~vif.mask_fail) != 0 && !flags_may_clear)
            fail($sformatf("mask_fail fell from %b to %b with no CLEAR_FLAGS and no core reset", mask_fail_seen, vif.mask_fail));
        end
        rst_n_seen = vif.rst_n;
        mask_fail_seen = vif.mask_fail;
      end
    endtask

    // resets, asserted and released away from the sample point of their own clock, are asked for just after
    // an edge to keep the class's writes in order, and the top applies them at the chosen offset
    task assert_core_reset();
      @(posedge vif.clk);
      #1.1;
      vif.rst_n_offset = 1.5 + $urandom_range(0, 1000) / 1000.0 * (period_ns - 3.0);
      vif.rst_n = 1'b0;
      #(vif.rst_n_offset - 1.0);
      model.reset_core();
      model.deliver_config();
      core_resyncing = 1'b1;
    endtask

    task release_core_reset();
      @(posedge vif.clk);
      #1.1;
      vif.rst_n_offset = 1.5 + $urandom_range(0, 1000) / 1000.0 * (period_ns - 3.0);
      vif.rst_n = 1'b1;
      #(vif.rst_n_offset - 1.0);
    endtask

    task assert_fabric_reset();
      @(posedge vif.hclk);
      #1.1;
      vif.hresetn_offset = 1.5 + $urandom_range(0, 1000) / 1000.0 * 17.0;
      vif.hresetn = 1'b0;
      #(vif.hresetn_offset - 1.0);
      model.reset_fabric();
    endtask

    // by default returns where the next transfer's address phase is the first one that the fabric takes
    task release_fabric_reset(int edges = 2);
      @(posedge vif.hclk);
      #1.1;
      vif.hresetn_offset = 1.5 + $urandom_range(0, 1000) / 1000.0 * 17.0;
      vif.hresetn = 1'b1;
      fabric_ticks(edges);
      ahb_start_at = $realtime;
    endtask

    // register access

    task wait_core_ready(int limit = 400);
      bit [31:0] status;
      int polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (!status[STATUS_CORE_READY] && polls < limit);
      if (!status[STATUS_CORE_READY]) fail("STATUS.CORE_READY did not rise");
      core_resyncing = 1'b0;
    endtask

    // a COMMAND write; counter and flag commands act on the model here, the passes where the caller says
    task command_write(bit [5:0] bits, output bit error);
      ahb_result_t result;
      flags_may_clear = bits[CMD_CLEAR_FLAGS];
      ahb_single(1'b1, REG_COMMAND, {26'd0, bits}, 3'd2, result);
      flags_may_clear = 1'b0;
      error = result.error || ahb_aborted;
      if (!error) begin
        snapshot_expected = model.count;
        model.deliver_config();
        model.apply_counter_commands(bits);
      end
    endtask

    // a command whose passes run with ingest idle and no frame running
    task command(bit [5:0] bits);
      bit error;
      bit idle = frames_expected == 0;
      if (bits[CMD_FRAME] && !bits[CMD_SWEEP] && !bits[CMD_CLEAR_IMAGE]) expect_frame();
      command_write(bits, error);
      if (error) begin
        fail($sformatf("COMMAND 0x%02h got ERROR", bits));
        return;
      end
      // the pass was recorded before the acknowledge crossed, so fewer than 32 of its grants are behind it
      if (idle && (bits[CMD_SWEEP] || bits[CMD_CLEAR_IMAGE])) ingest_held_until = core_cycle + 480;
      if (bits[CMD_CLEAR_IMAGE]) model.clear_image();
      if (bits[CMD_SWEEP]) model.sweep();
      if (bits[CMD_FRAME] && (bits[CMD_SWEEP] || bits[CMD_CLEAR_IMAGE])) expect_frame();
    endtask

    task sync_config();
      command(6'd0);
    endtask

    task clear_events();
      reg_write(REG_EVENTS, 32'hFF);
    endtask

    task wait_event(int event_bit, string what, int limit = 3000);
      bit [31:0] events;
      int polls = 0;
      do begin
        if (polls > 0) fabric_ticks(6);
        reg_read(REG_EVENTS, events);
        polls++;
      end while (!events[event_bit] && polls < limit);
      if (!events[event_bit]) fail($sformatf("EVENTS bit %0d (%s) was not set", event_bit, what));
      else reg_write(REG_EVENTS, 32'(1) << event_bit);
    endtask

    task sweep_and_wait();
      command(6'b000001);
      wait_event(EVENT_SWEEP_DONE, "sweep done");
    endtask

    task frame_and_wait(int limit = 30000);
      int prior = frames_done;
      command(6'b000010);
      wait_frames(prior + 1, limit);
    endtask

    task check_counters(string where);
      bit [31:0] value;
      bit [15:0] offsets [10] = '{REG_RECORDS, REG_WF_HITS, REG_WF_HITS + 4, REG_WF_HITS + 8, REG_PIX_HITS, REG_PIX_HITS + 4,
                                  REG_PIX_HITS + 8, REG_OVER, REG_OVER + 4, REG_OVER + 8};
      string names [10] = '{"RECORDS", "WF_HITS0", "WF_HITS1", "WF_HITS2", "PIX_HITS0", "PIX_HITS1", "PIX_HITS2", "OVER0", "OVER1", "OVER2"};
      sync_config();
      for (int index = 0; index < 10; index++) begin
        reg_read(offsets[index], value);
        if (value !== counter_read(snapshot_expected, offsets[index]))
          fail($sformatf("%s: %s reads %0d, model %0d", where, names[index], value, counter_read(snapshot_expected, offsets[index])));
      end
      reg_read(REG_STATUS, value);
      if (value[10:8] !== model.flags) fail($sformatf("%s: STATUS fail flags %b, model %b", where, value[10:8], model.flags));
      if (vif.mask_fail !== model.flags) fail($sformatf("%s: mask_fail %b, model %b", where, vif.mask_fail, model.flags));
    endtask

    task check_image(string where);
      int prior = frames_done;
      int errors_before = errors;
      command(6'b000010);
      wait_frames(prior + 1);
      if (errors == errors_before) note($sformatf("%s: frame matches the model", where));
    endtask

    // after a core reset: the clear pass runs, and then nothing that was asked for before the reset
    task expect_no_pass(string what);
      bit [31:0] data;
      int frames_before;
      wait_core_ready();
      clear_events();
      frames_before = frames_done;
      core_ticks(1300);
      reg_read(REG_EVENTS, data);
      if (data[EVENT_SWEEP_DONE] || data[EVENT_FRAME_DONE]) fail($sformatf("EVENTS 0x%02h after %s: a pass ran again", data, what));
      if (frames_done != frames_before || stray_beats != 0) fail($sformatf("a frame ran after %s", what));
    endtask

    // irq follows EVENTS and IRQ_ENABLE a cycle later; a busy bit that falls late can still record an event, so
    // the check is repeated until EVENTS reads the same on both sides of the irq sample
    task check_irq(string where);
      bit [31:0] events, enables, events_after;
      bit level;
      int tries = 0;
      fabric_ticks(12);
      do begin
        reg_read(REG_EVENTS, events);
        reg_read(REG_IRQ_ENABLE, enables);
        fabric_ticks(2);
        level = vif.irq;
        reg_read(REG_EVENTS, events_after);
        tries++;
      end while (events != events_after && tries < 4);
      if (level !== |(events[7:0] & enables[7:0])) fail($sformatf("%s: irq %b with EVENTS 0x%02h and IRQ_ENABLE 0x%02h", where, level, events, enables));
    endtask

    // mask RAM

    task mask_write(int index, bit [31:0] value);
      ahb_result_t result;
      ahb_single(1'b1, MASK_WINDOW + 16'(4 * index), value, 3'd2, result);
      if (result.error) fail($sformatf("mask write of word %0d got ERROR", index));
      else model.mask[index] = value;
    endtask

    task mask_expect(int index, bit [31:0] expected, string what);
      reg_expect(MASK_WINDOW + 16'(4 * index), expected, what);
    endtask

    // every word, back to back, since the mask RAM leaves power-up unknown
    task program_mask(mask_pattern_t pattern);
      bit [31:0] value;
      ahb_requests.delete();
      for (int index = 0; index < MASK_WORDS; index++) begin
        case (pattern)
          MASK_ROWS:     value = rows_word(index % 2);
          MASK_ENVELOPE: value = envelope_word(index / 2, index % 2);
          MASK_HALVES:   value = halves_word(index / 2, index % 2);
          MASK_DISTINCT: value = distinct_word(index / 2, index % 2);
          MASK_REGION0:  value = interval_field(0, 63, index % 2 == 0);
          // neighbouring columns never share a word
          default:       do value = scatter_word(index % 2); while (index >= 2 && value[28:0] == ahb_requests[index - 2].wdata[28:0]);
        endcase
        ahb_requests.push_back(transfer(1'b1, MASK_WINDOW + 16'(4 * index), value));
      end
      ahb_run();
      foreach (ahb_results[index]) begin
        if (ahb_results[index].error) fail($sformatf("mask write of word %0d got ERROR", index));
        model.mask[index] = ahb_requests[index].wdata;
      end
    endtask

    task scatter_mask_test(bit [7:0] decay, bit [7:0] threshold);
      program_mask(MASK_SCATTER);
      reg_write(REG_CTRL, 1);
      reg_write(REG_DECAY, decay);
      reg_write(REG_THRESHOLD, threshold);
      sync_config();
    endtask

    task program_words(int count);
      for (int index = 0; index < count; index++) mask_write(index, small_word(index % 2));
    endtask

    task start_up();
      int waited = 0;
      fork
        begin
          fabric_ticks(4);
          release_fabric_reset();
        end
        begin
          core_ticks(9);
          release_core_reset();
        end
      join
      core_resyncing = 1'b1;
      wait_core_ready();
      // the power-up clear pass ends before acq_ready rises; its event is not part of any run
      while (!vif.acq_ready && waited < 2000) begin
        core_ticks(1);
        waited++;
      end
      if (!vif.acq_ready) fail("acq_ready did not rise after start-up");
      fabric_ticks(4);
      clear_events();
    endtask

    function int span_cycles(int first, int last);
      return int'(acq_cycles[last] - acq_cycles[first]);
    endfunction

    // runs

    task run_workload();
      int ingest_span, sweep_span, first, largest_gap, gap_at, place_low, place_high;
      bit found, error;
      int prior;
      start_up();
      program_mask(MASK_ENVELOPE);
      reg_write(REG_CTRL, 1);
      reg_write(REG_WEIGHT, 8'h18);
      reg_write(REG_THRESHOLD, 8'h30);
      reg_write(REG_MIN_RECORDS, 6);
      reg_write(REG_RATIO, {8'd40, 8'd24, 8'd12});
      reg_write(REG_IRQ_ENABLE, 8'h3F);
      sync_config();
      $display("FIGURE power_from_ns %.0f", $realtime);

      // 256 back-to-back beats, sweep and readout idle
      for (int index = 0; index < 256; index++)
        acq_queue.push_back(make_beat(trace_codes(4 * index), trace_codes(4 * index + 1), trace_codes(4 * index + 2),
                                      trace_codes(4 * index + 3), index % 16 == 15));
      first = acq_cycles.size();
      acq_drain();
      ingest_span = span_cycles(first, first + 255);
      $display("FIGURE ingest_cycles %0d", ingest_span);
      if (ingest_span > 2048) fail($sformatf("ingest_cycles is %0d, over the specification's 2048", ingest_span));
      check_counters("after ingest");

      // the same stream with one sweep in it
      model.float_sweep();
      for (int index = 0; index < 256; index++)
        acq_queue.push_back(make_beat(trace_codes(4 * index + 7), trace_codes(4 * index + 8), trace_codes(4 * index + 9),
                                      trace_codes(4 * index + 10), index % 16 == 15));
      first = acq_cycles.size();
      wait_accepted(first + 48);
      command_write(6'b000001, error);
      if (error) fail("SWEEP command got ERROR");
      acq_drain();
      wait_event(EVENT_SWEEP_DONE, "sweep done");
      sweep_span = span_cycles(first, first + 255);
      $display("FIGURE sweep_cycles %0d", sweep_span - ingest_span);
      if (sweep_span - ingest_span > 528) fail($sformatf("sweep_cycles is %0d, over the specification's 528", sweep_span - ingest_span));
      largest_gap = 0;
      gap_at = 0;
      for (int index = first + 1; index < first + 256; index++)
        if (acq_cycles[index] - acq_cycles[index - 1] > largest_gap) begin
          largest_gap = int'(acq_cycles[index] - acq_cycles[index - 1]);
          gap_at = index - first;
        end
      note($sformatf("ingest stopped for %0d cycles after beat %0d of the sweep stream", largest_gap, gap_at));
      if (largest_gap < 512) fail($sformatf("the sweep held ingest off for %0d cycles, fewer than its 512 grants", largest_gap));

      // one frame, ingest idle; its image places the sweep in the stream
      expect_frame(1'b1);
      prior = frames_done;
      command_write(6'b000010, error);
      if (error) fail("FRAME command got ERROR");
      wait_frames(prior + 1);
      $display("FIGURE readout_cycles %0d", int'(frame_last_cycle - frame_first_cycle));
      if (frame_last_cycle - frame_first_cycle > 2048)
        fail($sformatf("readout_cycles is %0d, over the specification's 2048", frame_last_cycle - frame_first_cycle));
      $display("FIGURE power_to_ns %.0f", $realtime);
      // the sweep starts at a column boundary of a beat accepted before the stall, which may still have waited in the port buffer
      place_low = 4 * (gap_at - 6) < 0 ? 0 : 4 * (gap_at - 6);
      place_high = 4 * gap_at;
      found = 1'b0;
      for (int place = place_low; place <= place_high && !found; place++) found = model.try_sweep_place(place);
      if (!found) fail($sformatf("the frame matches no place of the sweep between columns %0d and %0d of the stream", place_low, place_high));
      else note($sformatf("frame matches the model with the sweep before column %0d of the stream", model.floating_chosen));
      check_counters("after sweep and frame");
      check_irq("end of the workload");
    endtask

    task run_backpressure();
      int cycles;
      start_up();
      reg_write(REG_WEIGHT, 8'h2D);
      sync_config();
      queue_random_beats(160, 7);
      acq_drain();
      for (int round = 0; round < 3; round++) begin
        disp_ready_percent = 55;
        disp_bursts = round == 1;
        // the FIFO fills while the display holds off at the start of the frame
        if (round == 1) disp_low_run = 300;
        if (round == 2) begin
          queue_random_beats(40, 5);
          acq_drain();
        end
        frame_and_wait(40000);
        cycles = int'(frame_last_cycle - frame_first_cycle);
        note($sformatf("frame %0d under back-pressure took %0d cycles", round, cycles));
      end
      disp_bursts = 1'b0;
      disp_ready_percent = 100;

      // disp_ready toggling every cycle, while ingest runs beside the frame
      fork
        begin
          for (int index = 0; index < 4400; index++) begin
            disp_low_run = index % 2;
            core_ticks(1);
          end
        end
        begin
          queue_random_beats(200, 4);
          frame_and_wait();
        end
      join
      disp_low_run = 0;
      acq_drain();
      check_image("after back-pressure");
    endtask

    task run_ahb();
      bit [31:0] data;
      bit [15:0] config_regs [9] = '{REG_CTRL, REG_WEIGHT, REG_DECAY, REG_THRESHOLD, REG_SWEEP_RECORDS, REG_MIN_RECORDS,
                                     REG_RATIO, REG_LOAD_RECORDS, REG_LOAD_HITS};
      bit [15:0] unmapped [8] = '{16'h0028, 16'h002C, 16'h0068, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h8000, 16'hFFFC};
      bit [15:0] read_only [6] = '{REG_ID, REG_STATUS, REG_RECORDS, REG_WF_HITS, REG_PIX_HITS + 8, REG_OVER + 4};
      ahb_result_t result;
      int polls;
      start_up();

      // reset values
      reg_expect(REG_ID, ID_VALUE, "ID");
      foreach (config_regs[index]) reg_expect(config_regs[index], config_read(default_config(), config_regs[index]), "reset value");
      reg_expect(REG_COMMAND, 0, "COMMAND reads 0");
      reg_expect(REG_IRQ_ENABLE, 0, "reset value");
      reg_expect(REG_EVENTS, 0, "EVENTS after clearing");
      reg_expect(REG_STATUS, 32'h1, "STATUS after start-up");
      for (int offset = REG_RECORDS; offset <= REG_OVER + 8; offset += 4) reg_expect(16'(offset), 0, "snapshot after start-up");

      // IDLE and BUSY parked on the block, then a write with no selection
      ahb_requests.delete();
      for (int index = 0; index < 12; index++)
        ahb_requests.push_back(transfer(index % 2, REG_WEIGHT, 32'h77, 3'd2, index % 3 == 0 ? BUSY : IDLE));
      ahb_requests.push_back(transfer(1'b1, REG_WEIGHT, 32'h66, 3'd2, NONSEQ, 1'b0));
      ahb_requests.push_back(transfer(1'b0, REG_WEIGHT));
      ahb_run();
      if (ahb_results[13].rdata !== 32'h10) fail($sformatf("IDLE, BUSY or unselected transfers wrote WEIGHT: 0x%08h", ahb_results[13].rdata));

      // back-to-back writes of every configuration register, then back-to-back reads
      ahb_requests.delete();
      foreach (config_regs[index]) ahb_requests.push_back(transfer(1'b1, config_regs[index], 32'hFFFF_FFFF, 3'd2, index % 2 ? SEQ : NONSEQ));
      ahb_requests.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'hFFFF_FF00));
      foreach (config_regs[index]) ahb_requests.push_back(transfer(1'b0, config_regs[index]));
      ahb_requests.push_back(transfer(1'b0, REG_IRQ_ENABLE));
      ahb_run();
      foreach (config_regs[index]) begin
        model.write_register(config_regs[index], 32'hFFFF_FFFF);
        if (ahb_results[10 + index].rdata !== writable_bits(config_regs[index], 32'hFFFF_FFFF))
          fail($sformatf("back-to-back read of 0x%04h gives 0x%08h", config_regs[index], ahb_results[10 + index].rdata));
      end
      if (ahb_results[19].rdata !== 0) fail("IRQ_ENABLE keeps bits above 7");
      foreach (ahb_results[index]) if (ahb_results[index].waits != 0 || ahb_results[index].error) fail("a register access was not zero-wait OKAY");

      // a read directly after a write of the same register
      ahb_requests.delete();
      foreach (config_regs[index]) begin
        ahb_requests.push_back(transfer(1'b1, config_regs[index], 32'h5A00_0000 + 32'(index * 32'h0001_0203)));
        ahb_requests.push_back(transfer(1'b0, config_regs[index]));
      end
      ahb_requests.push_back(transfer(1'b1, REG_IRQ_ENABLE, 32'h0000_0000));
      ahb_requests.push_back(transfer(1'b0, REG_IRQ_ENABLE));
      ahb_run();
      foreach (config_regs[index]) begin
        data = 32'h5A00_0000 + 32'(index * 32'h0001_0203);
        model.write_register(config_regs[index], data);
        if (ahb_results[2 * index + 1].rdata !== writable_bits(config_regs[index], data))
          fail($sformatf("read after write of 0x%04h gives 0x%08h, written 0x%08h", config_regs[index], ahb_results[2 * index + 1].rdata, data));
      end

      // back to the defaults
      foreach (config_regs[index]) reg_write(config_regs[index], config_read(default_config(), config_regs[index]));
      sync_config();

      // ERROR for size and alignment, with nothing written
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_single(1'b1, REG_WEIGHT, 32'h99, 3'(size), result);
        if (!result.error) fail($sformatf("a write of size %0d was not refused", size));
        ahb_single(1'b0, REG_ID, 0, 3'(size), result);
        if (!result.error) fail($sformatf("a read of size %0d was not refused", size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_single(1'b1, 16'(REG_WEIGHT + offset), 32'h99, 3'd2, result);
        if (!result.error) fail($sformatf("a misaligned write to 0x%04h was not refused", REG_WEIGHT + offset));
        ahb_single(1'b1, 16'(MASK_WINDOW + offset), 32'h99, 3'd2, result);
        if (!result.error) fail("a misaligned mask window write was not refused");
      end
      ahb_single(1'b1, REG_COMMAND, 32'h2, 3'd0, result);
      if (!result.error) fail("a byte write to COMMAND was not refused");
      reg_expect(REG_WEIGHT, 32'h10, "WEIGHT after refused writes");

      // an ERROR directly followed by good transfers
      ahb_requests.delete();
      ahb_requests.push_back(transfer(1'b1, REG_DECAY, 32'h33, 3'd1));
      ahb_requests.push_back(transfer(1'b1, REG_THRESHOLD, 32'h44));
      ahb_requests.push_back(transfer(1'b0, REG_THRESHOLD));
      ahb_requests.push_back(transfer(1'b0, REG_DECAY));
      ahb_run();
      model.write_register(REG_THRESHOLD, 32'h44);
      if (!ahb_results[0].error || ahb_results[1].error || ahb_results[2].rdata !== 32'h44 || ahb_results[3].rdata !== 32'hE0)
        fail($sformatf("ERROR then writes: error %b, THRESHOLD 0x%0h, DECAY 0x%0h", ahb_results[0].error, ahb_results[2].rdata, ahb_results[3].rdata));

      // the mask window, then unmapped addresses that could alias it
      for (int index = 0; index < 8; index++) mask_write(index, index % 2 ? 32'hFFFF_FFFF : 32'h1234_5678 ^ 32'(index));
      for (int index = 0; index < 8; index++) mask_expect(index, model.mask[index], "mask window read back");
      mask_write(MASK_WORDS - 1, 32'hA5C3_0F96);
      ahb_requests.delete();
      ahb_requests.push_back(transfer(1'b1, MASK_WINDOW + 16'h7FC, 32'h0F0F_F0F0));
      ahb_requests.push_back(transfer(1'b0, MASK_WINDOW + 16'h7FC));
      ahb_run();
      model.mask[MASK_WORDS - 1] = 32'h0F0F_F0F0;
      if (ahb_results[1].rdata !== 32'h0F0F_F0F0) fail($sformatf("mask read after write gives 0x%08h", ahb_results[1].rdata));
      // the next address phase waits on the bus through the mask read's wait states
      ahb_requests.delete();
      ahb_requests.push_back(transfer(1'b0, MASK_WINDOW));
      ahb_requests.push_back(transfer(1'b0, REG_ID));
      ahb_requests.push_back(transfer(1'b0, MASK_WINDOW + 4));
      ahb_requests.push_back(transfer(1'b0, 16'h0028));
      ahb_requests.push_back(transfer(1'b0, MASK_WINDOW + 8));
      ahb_requests.push_back(transfer(1'b0, REG_THRESHOLD));
      ahb_run();
      if (ahb_results[0].rdata !== model.mask[0] || ahb_results[2].rdata !== model.mask[1] || ahb_results[4].rdata !== model.mask[2])
        fail($sformatf("mask reads between register reads give 0x%08h, 0x%08h and 0x%08h", ahb_results[0].rdata, ahb_results[2].rdata, ahb_results[4].rdata));
      if (ahb_results[1].rdata !== ID_VALUE || ahb_results[3].rdata !== 0 || ahb_results[5].rdata !== config_read(model.fabric, REG_THRESHOLD))
        fail($sformatf("register reads between mask reads give 0x%08h, 0x%08h and 0x%08h", ahb_results[1].rdata, ahb_results[3].rdata, ahb_results[5].rdata));
      foreach (unmapped[index]) begin
        ahb_single(1'b1, unmapped[index], 32'hDEAD_BEEF, 3'd2, result);
        if (result.error || result.waits != 0) fail($sformatf("write to unmapped 0x%04h was not a zero-wait OKAY", unmapped[index]));
        reg_expect(unmapped[index], 0, "unmapped address");
      end
      foreach (config_regs[index]) reg_expect(config_regs[index], config_read(model.fabric, config_regs[index]), "after unmapped writes");
      mask_expect(0, model.mask[0], "mask word 0 after unmapped writes");
      mask_expect(MASK_WORDS - 1, model.mask[MASK_WORDS - 1], "last mask word after unmapped writes");

      // read-only registers ignore writes
      foreach (read_only[index]) reg_write(read_only[index], 32'hFFFF_FFFF);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      reg_expect(REG_STATUS, 32'h1, "STATUS after a write");
      reg_expect(REG_RECORDS, 0, "RECORDS after a write");
      reg_expect(REG_PIX_HITS + 8, 0, "PIX_HITS2 after a write");

      // transfers held in their address phase by another slave's wait states
      ahb_requests.delete();
      ahb_requests.push_back(transfer(1'b1, 16'h0004, 32'h0000_00A1, 3'd2, NONSEQ, 1'b0, 3));
      ahb_requests.push_back(transfer(1'b1, REG_WEIGHT, 32'h0000_00B2));
      ahb_requests.push_back(transfer(1'b1, 16'h0008, 32'h0000_00C3, 3'd2, NONSEQ, 1'b0, 2));
      ahb_requests.push_back(transfer(1'b0, REG_WEIGHT));
      ahb_requests.push_back(transfer(1'b0, REG_CTRL));
      ahb_run();
      model.write_register(REG_WEIGHT, 32'hB2);
      if (ahb_results[3].rdata !== 32'hB2 || ahb_results[4].rdata !== 32'h0)
        fail($sformatf("transfers behind another slave's wait states: WEIGHT 0x%0h, CTRL 0x%0h", ahb_results[3].rdata, ahb_results[4].rdata));

      // CHANNEL_BUSY while a write travels to the core
      ahb_requests.delete();
      ahb_requests.push_back(transfer(1'b1, REG_DECAY, 32'hC8));
      ahb_requests.push_back(transfer(1'b0, REG_DECAY, 0, 3'd2, IDLE));
      ahb_requests.push_back(transfer(1'b0, REG_STATUS));
      ahb_run();
      model.write_register(REG_DECAY, 32'hC8);
      if (!ahb_results[2].rdata[STATUS_CHANNEL_BUSY]) fail("STATUS.CHANNEL_BUSY is low just after a configuration write");
      polls = 0;
      do begin
        reg_read(REG_STATUS, data);
        polls++;
      end while (data[STATUS_CHANNEL_BUSY] && polls < 40);
      if (data[STATUS_CHANNEL_BUSY]) fail("STATUS.CHANNEL_BUSY stays high");

      // events are write-one-to-clear and drive irq through their enables
      clear_events();
      frame_and_wait();
      // FRAME_BUSY crosses two synchronizers after the last beat
      fabric_ticks(8);
      reg_expect(REG_EVENTS, 32'h0000_0004, "EVENTS after a frame");
      reg_write(REG_EVENTS, 32'hFB);
      reg_expect(REG_EVENTS, 32'h0000_0004, "EVENTS after clearing other bits");
      if (vif.irq !== 1'b0) fail("irq high with no enable");
      reg_write(REG_IRQ_ENABLE, 32'h04);
      fabric_ticks(3);
      if (vif.irq !== 1'b1) fail("irq low with FRAME_DONE set and enabled");
      reg_write(REG_EVENTS, 32'h04);
      fabric_ticks(3);
      if (vif.irq !== 1'b0) fail("irq high after FRAME_DONE was cleared");
      reg_expect(REG_EVENTS, 0, "EVENTS after clearing FRAME_DONE");

      // the refused byte write to COMMAND carried FRAME
      core_ticks(3000);
      if (frames_done > 1) fail("a refused FRAME command started a frame");
    endtask

    task run_readback();
      bit [31:0] word_a, word_b, final_word, value;
      int visits, writes, hits0, hits1, base0, base1, from_region0, from_region1;
      start_up();

      // known columns, then a frame at once; column 100 spans rows 0 to 12 and the last beat writes columns 0 to 3
      reg_write(REG_WEIGHT, 8'h21);
      sync_config();
      for (int index = 0; index < 25; index++)
        acq_queue.push_back(make_beat(16'hFCFF, 16'hFFFC, 16'hFDFE, 16'hFFFF, 1'b0));
      acq_queue.push_back(make_beat(codes_for_rows(0, 12), codes_for_rows(0, 63), codes_for_rows(12, 20), codes_for_rows(40, 63), 1'b1));
      acq_queue.push_back(make_beat(codes_for_rows(0, 12), codes_for_rows(31, 32), codes_for_rows(0, 0), codes_for_rows(63, 63), 1'b1));
      acq_wait_empty();
      frame_and_wait();
      acq_queue.push_back(make_beat(codes_for_rows(0, 3), codes_for_rows(4, 59), codes_for_rows(28, 35), codes_for_rows(0, 63), 1'b1));
      acq_wait_empty();
      core_ticks(4);
      frame_and_wait();

      // mask writes to the column under test; every beat is a record, so columns 0 to 3 come round every 8 cycles
      program_words(8);
      reg_write(REG_CTRL, 1);
      sync_config();
      word_a = interval_field(0, 9, 1'b1) | (interval_field(40, 44, 1'b1) << 16);
      word_b = interval_field(10, 29, 1'b1) | (interval_field(40, 59, 1'b1) << 16);
      mask_write(2, word_a);
      command(6'b010000);
      base0 = 0;
      base1 = 0;
      for (int c = 0; c < 4; c++)
        if (c != 1)
          for (int r = 0; r < ROWS; r++) begin
            base0 += model.in_region(0, c, r);
            base1 += model.in_region(1, c, r);
          end
      visits = acq_accepted;
      for (int index = 0; index < 360; index++)
        acq_queue.push_back(make_beat(codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), 1'b1));
      core_ticks(40);
      writes = 0;
      while (acq_queue.size() > 24) begin
        mask_write(2, writes % 2 ? word_a : word_b);
        writes++;
        core_ticks($urandom_range(0, 9));
      end
      final_word = writes % 2 ? word_b : word_a;
      acq_drain();
      visits = acq_accepted - visits;
      reg_write(REG_CTRL, 0);
      sync_config();
      reg_read(REG_PIX_HITS, value);
      hits0 = int'(value) - visits * base0;
      reg_read(REG_PIX_HITS + 4, value);
      hits1 = int'(value) - visits * base1;
      // word A gives column 1 10 and 5 hits, word B 20 and 20; a word read half old and half new breaks the pair
      from_region0 = (hits0 - 10 * visits) / 10;
      from_region1 = (hits1 - 5 * visits) / 15;
      note($sformatf("%0d mask writes during %0d records: %0d and %0d records saw word B", writes, visits, from_region0, from_region1));
      if ((hits0 - 10 * visits) % 10 != 0 || (hits1 - 5 * visits) % 15 != 0 || from_region0 != from_region1 ||
          from_region0 < 0 || from_region0 > visits)
        fail($sformatf("region hits %0d and %0d over %0d records fit no sequence of whole mask words", hits0, hits1, visits));
      model.mask[2] = final_word;
      mask_expect(2, final_word, "mask word after the writes");
      for (int index = 0; index < 8; index++) mask_expect(index, model.mask[index], "mask words 0 to 7");

      // the counts follow the last word
      command(6'b010000);
      reg_write(REG_CTRL, 1);
      sync_config();
      queue_random_beats(8, 1);
      acq_drain();
      check_counters("after the last mask write");
      check_image("after the mask writes");

      mask_traffic();
      interval_jumps();
    endtask

    // the next column jumps while its intervals are read ahead: one-beat records, records that wrap the column
    // counter or end on column 255, and SWEEP commands just after a wrap; every record asks for a sweep, and the
    // next record's first beats wait behind each one
    task interval_jumps();
      int kinds [12] = '{1, 0, 2, 3, 0, 1, 2, 1, 0, 3, 2, 1};
      int aheads [12] = '{0, 2, 0, 0, 3, 1, 0, 0, 1, 2, 0, 0};
      int length, to_wrap, first, earliest;
      bit error;
      bit [15:0] codes [4];
      string where;
      program_mask(MASK_DISTINCT);
      reg_write(REG_CTRL, 1);
      reg_write(REG_WEIGHT, 8'h0D);
      reg_write(REG_DECAY, 8'hB0);
      reg_write(REG_THRESHOLD, 8'h10);
      reg_write(REG_RATIO, {8'd250, 8'd160, 8'd64});
      reg_write(REG_MIN_RECORDS, 4);
      reg_write(REG_SWEEP_RECORDS, 1);
      clear_events();
      command(6'b011001);
      wait_event(EVENT_SWEEP_DONE, "sweep done");
      for (int trial = 0; trial < 12; trial++) begin
        where = $sformatf("interval jump %0d", trial);
        if (kinds[trial] == 0 && model.column != 0) fail($sformatf("%s: a one-beat record would start on column %0d", where, model.column));
        model.float_sweep();
        to_wrap = (COLUMNS - model.column) / 4;
        case (kinds[trial])
          0:       length = 1;
          1:       length = to_wrap + $urandom_range(1, 3);
          2:       length = to_wrap + $urandom_range(2, 4);
          default: length = to_wrap;
        endcase
        first = acq_cycles.size();
        for (int index = 0; index < length + aheads[trial]; index++) begin
          foreach (codes[k]) codes[k] = random_codes(24);
          acq_queue.push_back(make_beat(codes[0], codes[1], codes[2], codes[3], kinds[trial] != 2 && index == length - 1));
        end
        earliest = 4 * length;
        if (kinds[trial] == 2) begin
          wait_accepted(first + to_wrap + 1);
          core_ticks($urandom_range(0, 7));
          // three beats may still wait ahead of the column that ingest works on
          earliest = 4 * (acq_cycles.size() - first) - 12;
          command_write(6'b000001, error);
          if (error) fail("SWEEP command got ERROR");
        end
        acq_drain();
        wait_event(EVENT_SWEEP_DONE, "sweep done");
        place_sweep(earliest, where);
        note($sformatf("%s: the sweep came before column %0d of %0d", where, model.floating_chosen, model.floating_columns()));
        check_counters(where);
      end
      reg_write(REG_SWEEP_RECORDS, 0);
      sync_config();
      check_image("after the interval jumps");
    endtask

    // a mask write to a column of the queued stream, finished before ingest reaches the beat ahead of it, so the
    // write is seen by that column and by every later read; no record may end before the target
    task mask_write_ahead(int lead, output bit written);
      int first, target, word, waiting;
      longint written_from;
      int used [$];
      bit [31:0] value;
      written = 1'b0;
      if (acq_queue.size() <= lead) return;
      first = model.column;
      for (int age = 0; age < RECENT_BEATS; age++)
        if (model.recent_valid[age]) for (int k = 0; k < 4; k++) used.push_back((model.recent_column[age] + k) % COLUMNS);
      if (vif.acq_valid) begin
        if (acq_offered.last) return;
        for (int k = 0; k < 4; k++) used.push_back((first + k) % COLUMNS);
        first += 4;
      end
      for (int index = 0; index < lead; index++) begin
        if (acq_queue[index].last) return;
        for (int k = 0; k < 4; k++) used.push_back((first + k) % COLUMNS);
        first += 4;
      end
      target = (first + $urandom_range(0, 3)) % COLUMNS;
      foreach (used[index]) if (used[index] == target) return;
      word = 2 * target + $urandom_range(0, 1);
      do value = scatter_word(word % 2); while (value[28:0] == model.mask[word][28:0]);
      waiting = acq_queue.size();
      written_from = core_cycle;
      mask_write(word, value);
      if (model.core.mask_en) begin
        mask_writes_from.push_back(written_from);
        mask_writes_to.push_back(core_cycle);
      end
      written = 1'b1;
      if (waiting - acq_queue.size() >= lead)
        fail($sformatf("a mask write to column %0d ended after the beat ahead of the column was offered", target));
    endtask

    // beats offered back to back are taken every 8 cycles, or up to 15 when a mask write with the mask test on
    // drops the intervals read ahead; the port buffer can put that stretch on the beat taken up to 8 cycles after
    // the write ends
    task check_ingest_rate(int from, int to);
      int gap, limit;
      for (int index = from; index <= to; index++) begin
        gap = int'(acq_cycles[index] - acq_cycles[index - 1]);
        limit = 8;
        foreach (mask_writes_from[write])
          if (mask_writes_from[write] <= acq_cycles[index] && mask_writes_to[write] >= acq_cycles[index - 1] - 8) limit = 15;
        if (gap > limit) fail($sformatf("beat %0d of a full-rate stream was taken %0d cycles after the one before, over %0d", index, gap, limit));
      end
    endtask

    // sweep placed from a frame read back; beats that waited behind the sweep are taken first, as a frame beside
    // them could show a column before its write
    task place_sweep(int earliest, string what);
      bit error, found;
      int prior;
      acq_drain();
      prior = frames_done;
      expect_frame(1'b1);
      command_write(6'b000010, error);
      if (error) fail("FRAME command got ERROR");
      wait_frames(prior + 1);
      found = 1'b0;
      for (int place = earliest; place <= model.floating_columns() && !found; place++) found = model.try_sweep_place(place);
      if (!found) fail($sformatf("%s: the frame matches no place of the sweep from column %0d of the stream", what, earliest));
    endtask

    // mask test under interval contention
    task mask_traffic();
      int length, ahead, writes, first, beats, command_at, word;
      longint written_at;
      bit error, written, commanded;
      bit [15:0] codes [4];
      program_mask(MASK_SCATTER);
      command(6'b011000);

      // mask reads, and mask writes with the mask test off, cost ingest nothing
      for (int mask_on = 0; mask_on < 2; mask_on++) begin
        reg_write(REG_CTRL, mask_on);
        sync_config();
        first = acq_cycles.size();
        queue_random_beats(40, 8);
        while (acq_queue.size() > 4) begin
          word = $urandom_range(0, MASK_WORDS - 1);
          if (!mask_on && $urandom_range(0, 1)) mask_write(word, scatter_word(word % 2));
          else mask_expect(word, model.mask[word], "mask word read during ingest");
          core_ticks($urandom_range(0, 12));
        end
        acq_drain();
        check_ingest_rate(first + 3, first + 39);
      end

      reg_write(REG_CTRL, 1);
      reg_write(REG_WEIGHT, 8'h0B);
      reg_write(REG_DECAY, 8'hC8);
      reg_write(REG_THRESHOLD, 8'h0C);
      reg_write(REG_RATIO, {8'd255, 8'd250, 8'd128});
      reg_write(REG_MIN_RECORDS, 3);
      reg_write(REG_SWEEP_RECORDS, 1);
      sync_config();
      writes = 0;
      for (int round = 0; round < 7; round++) begin
        model.float_sweep();
        if (round % 3 == 2) begin
          // SWEEP command in mid-record
          for (int index = 0; index < 10; index++)
            acq_queue.push_back(make_beat(random_codes(), random_codes(), random_codes(), random_codes(), 1'b0));
          wait_accepted(acq_cycles.size() + 3);
          core_ticks($urandom_range(0, 7));
          command_write(6'b000001, error);
          if (error) fail("SWEEP command got ERROR");
          acq_drain();
          wait_event(EVENT_SWEEP_DONE, "commanded sweep done");
          place_sweep(0, $sformatf("round %0d", round));
        end else begin
          // record end with the next record buffered
          length = $urandom_range(10, 16);
          ahead = round == 6 ? 0 : $urandom_range(1, 3);
          first = acq_cycles.size();
          for (int index = 0; index < length + ahead; index++) begin
            foreach (codes[k]) codes[k] = random_codes();
            acq_queue.push_back(make_beat(codes[0], codes[1], codes[2], codes[3], index == length - 1));
          end
          while (acq_queue.size() > ahead + 6) begin
            mask_write_ahead($urandom_range(4, 5), written);
            writes += written;
            core_ticks($urandom_range(0, 12));
          end
          acq_drain();
          check_ingest_rate(first + 3, first + length - 1);
          wait_event(EVENT_SWEEP_DONE, "automatic sweep done");
          place_sweep(model.floating_columns() - 4 * ahead, $sformatf("round %0d", round));
        end
        note($sformatf("round %0d: the sweep came before column %0d of the stream", round, model.floating_chosen));
        check_counters($sformatf("mask traffic, round %0d", round));
      end
      note($sformatf("%0d mask writes during the stream", writes));

      // at DECAY 0 and THRESHOLD 0, neither OVER nor the image after the last record's sweep depends on where the
      // sweeps fell; the mask writes stay clear of ingest's columns and end before the last record
      reg_write(REG_DECAY, 0);
      reg_write(REG_THRESHOLD, 0);
      sync_config();
      for (int round = 0; round < 10; round++) begin
        beats = 0;
        for (int record = $urandom_range(2, 4); record > 0; record--) begin
          length = $urandom_range(record == 1 ? 4 : 1, 6);
          for (int index = 0; index < length; index++) begin
            foreach (codes[k]) codes[k] = random_codes();
            acq_queue.push_back(make_beat(codes[0], codes[1], codes[2], codes[3], index == length - 1));
          end
          beats += length;
        end
        first = acq_cycles.size();
        command_at = first + $urandom_range(1, beats);
        commanded = 1'b0;
        written_at = 0;
        while (!commanded || acq_queue.size() > length) begin
          if (!commanded && acq_cycles.size() >= command_at) begin
            core_ticks($urandom_range(0, 15));
            command_write(6'b000001, error);
            if (error) fail("SWEEP command got ERROR");
            commanded = 1'b1;
          end else if (acq_queue.size() > length) begin
            word = 2 * $urandom_range(64, COLUMNS - 1) + $urandom_range(0, 1);
            mask_write(word, scatter_word(word % 2));
            written_at = core_cycle;
            writes++;
          end
          core_ticks($urandom_range(0, 30));
        end
        wait_sweeps_over();
        if (written_at >= acq_cycles[first + beats - 1]) fail("a mask write ended after the last record had been taken");
        model.sweep();
        check_counters($sformatf("sweeps against ingest, round %0d", round));
      end
      note($sformatf("%0d mask writes in all", writes));
      check_image("after the sweeps against ingest");
      reg_write(REG_SWEEP_RECORDS, 0);
      sync_config();
    endtask

    // the stream has drained and no sweep runs, twice over, since a record's end can ask for one after a
    // sweep that held its last beats
    task wait_sweeps_over();
      bit [31:0] status;
      int idle = 0;
      int polls = 0;
      while (idle < 2 && polls < 400) begin
        acq_drain();
        reg_read(REG_STATUS, status);
        idle = status[STATUS_SWEEP_BUSY] ? 0 : idle + 1;
        polls++;
      end
      if (idle < 2) fail("STATUS.SWEEP_BUSY stays high");
    endtask

    task run_concurrent();
      int during, cycles, prior, earliest;
      bit error;
      bit [15:0] codes [4];
      start_up();
      reg_write(REG_WEIGHT, 8'h03);
      sync_config();
      for (int round = 0; round < 3; round++) begin
        // rows 4 to 59 touch a bank of every pair in every grant
        for (int index = 0; index < 320; index++) begin
          foreach (codes[k])
            codes[k] = round == 1 ? random_codes() : {8'(236 + $urandom_range(0, 3)), 8'(16 + $urandom_range(0, 3))};
          acq_queue.push_back(make_beat(codes[0], codes[1], codes[2], codes[3], index % 32 == 31));
        end
        wait_accepted(acq_cycles.size() + 20);
        frame_and_wait();
        cycles = int'(frame_last_cycle - frame_first_cycle);
        during = 0;
        foreach (acq_cycles[index]) if (acq_cycles[index] >= frame_first_cycle && acq_cycles[index] <= frame_last_cycle) during++;
        note($sformatf("frame during full-rate ingest: %0d cycles, %0d beats accepted (%0d grants)", cycles, during, 8 * during));
        if (round == 0) $display("FIGURE concurrent_readout_cycles %0d", cycles);
        if (cycles > 2048) fail($sformatf("a frame during ingest took %0d cycles, over 2048", cycles));
        // three grants in four, less three beats for the port buffer at the ends of the window
        if (8 * during < 3 * cycles / 4 - 24) fail($sformatf("ingest got %0d grants during a frame of %0d cycles, under three in four", 8 * during, cycles));
        acq_queue.delete();
        acq_drain();
        if (model.column != 0) begin
          acq_queue.push_back(make_beat(random_codes(), random_codes(), random_codes(), random_codes(), 1'b1));
          acq_drain();
        end
      end
      check_image("after concurrent frames");

      // mask test beside frames, then a sweep that waits for one
      scatter_mask_test(8'hC0, 8'h08);
      for (int round = 0; round < 2; round++) begin
        if (round == 1) model.float_sweep();
        queue_random_beats(400, 7);
        wait_accepted(acq_cycles.size() + 20);
        prior = frames_done;
        expect_frame();
        command_write(6'b000010, error);
        if (error) fail("FRAME command got ERROR");
        wait_frame_beat(1000);
        if (round == 1) begin
          command_write(6'b000001, error);
          if (error) fail("SWEEP command got ERROR");
          // the sweep waits for the frame, so it follows every column taken so far but those still buffered
          earliest = model.floating_columns() - 12;
        end
        wait_frames(prior + 1);
        acq_drain();
        if (model.column != 0) begin
          acq_queue.push_back(make_beat(random_codes(), random_codes(), random_codes(), random_codes(), 1'b1));
          acq_drain();
        end
        if (round == 1) begin
          wait_event(EVENT_SWEEP_DONE, "sweep done");
          place_sweep(earliest, "sweep after a frame beside ingest");
          note($sformatf("the sweep after the frame came before column %0d of the stream", model.floating_chosen));
        end
        check_counters($sformatf("mask test beside a frame, round %0d", round));
      end
      check_image("after the mask test beside frames");
      sweeps_due_in_frame();
    endtask

    // automatic sweeps that fall due while a frame runs beside full-rate ingest, with the display throttled; the
    // records stop well before the frame's last slots, so the sweep after the frame follows every column
    task sweeps_due_in_frame();
      bit [31:0] status, events;
      int prior, first, records_before, records_during, largest_gap, busy_after, length;
      longint swept_at;
      bit error, commanded;
      string where;
      reg_write(REG_WEIGHT, 100);
      reg_write(REG_DECAY, 128);
      reg_write(REG_THRESHOLD, 8'h30);
      reg_write(REG_SWEEP_RECORDS, 1);
      clear_events();
      command(6'b010101);
      wait_event(EVENT_SWEEP_DONE, "sweep done");
      for (int round = 0; round < 3; round++) begin
        where = $sformatf("sweeps due in a frame, round %0d", round);
        if (round == 2) begin
          reg_write(REG_SWEEP_RECORDS, 3);
          sync_config();
        end
        clear_events();
        disp_ready_percent = 35;
        first = acq_cycles.size();
        queue_random_beats(12, 12, 12);
        wait_accepted(first + 2);
        prior = frames_done;
        expect_frame();
        command_write(6'b000010, error);
        if (error) fail("FRAME command got ERROR");
        records_before = model.records_ended;
        commanded = 1'b0;

        // records of one to six beats through the first 1,200 beats of the frame
        while (frames_done == prior && frame_beat < 1200) begin
          if (acq_queue.size() < 8) begin
            length = $urandom_range(1, 6);
            queue_random_beats(length, length, 12);
          end
          if (round == 1 && !commanded && model.records_ended > records_before + 2) begin
            command_write(6'b000001, error);
            if (error) fail("SWEEP command got ERROR");
            commanded = 1'b1;
          end
          core_ticks(1);
        end
        acq_wait_empty();
        // a count of records that is not a multiple of 3 tells a restart at the sweep from one at each due
        if (round == 2 && model.records_since_sweep % 3 == 0) begin
          queue_random_beats(1, 1, 12);
          acq_wait_empty();
        end
        // the last slots go out at full rate, which pins the frame's end to its last reads
        disp_ready_percent = 100;
        wait_frames(prior + 1);

        // ingest kept its pace through the frame
        records_during = model.records_ended - records_before;
        largest_gap = 0;
        for (int index = first + 1; index < acq_cycles.size(); index++)
          if (acq_cycles[index - 1] >= frame_first_cycle && acq_cycles[index] - acq_cycles[index - 1] > largest_gap)
            largest_gap = int'(acq_cycles[index] - acq_cycles[index - 1]);
        note($sformatf("round %0d: %0d records ended in a frame of %0d cycles, beats at most %0d cycles apart", round, records_during,
                       int'(frame_last_cycle - frame_first_cycle), largest_gap));
        if (records_during < 3) fail($sformatf("%s: only %0d records ended during the frame", where, records_during));
        if (acq_cycles[acq_cycles.size() - 1] > frame_last_cycle - 400) fail($sformatf("%s: the records ran too close to the frame's end", where));
        if (largest_gap > 32) fail($sformatf("%s: ingest stopped for %0d cycles while the sweep waited for the frame", where, largest_gap));

        // SWEEP_BUSY may cover a sweep's wait, so the sweep is timed by its fall: a sweep that overlapped the frame
        // ends too early, and a second one too late
        swept_at = 0;
        busy_after = 0;
        while (core_cycle < frame_last_cycle + 2500) begin
          reg_read(REG_STATUS, status);
          if (!status[STATUS_SWEEP_BUSY] && swept_at == 0) swept_at = core_cycle;
          if (status[STATUS_SWEEP_BUSY] && swept_at != 0) busy_after++;
        end
        note($sformatf("round %0d: SWEEP_BUSY fell %0d cycles after the frame's last beat", round, int'(swept_at - frame_last_cycle)));
        if (swept_at - frame_last_cycle < 480 || swept_at - frame_last_cycle > 900 || busy_after != 0)
          fail($sformatf("%s: SWEEP_BUSY fell %0d cycles after the frame's last beat and was seen again %0d times, not one sweep after the frame",
                         where, swept_at - frame_last_cycle, busy_after));
        reg_read(REG_EVENTS, events);
        if (!events[EVENT_SWEEP_DONE]) fail($sformatf("%s: EVENTS.SWEEP_DONE not set after the frame", where));
        if (!model.sweep_due) fail($sformatf("%s: the model has no sweep due", where));
        model.sweep();
        check_counters(where);

        // the count restarted when the sweep started, so the third record from here asks for the next
        if (round == 2) begin
          for (int record = 1; record <= 3; record++) begin
            clear_events();
            queue_random_beats(2, 2, 12);
            acq_drain();
            core_ticks(700);
            reg_read(REG_EVENTS, events);
            if (events[EVENT_SWEEP_DONE] !== model.sweep_due)
              fail($sformatf("%s: EVENTS.SWEEP_DONE is %b after record %0d from the sweep, model %b", where, events[EVENT_SWEEP_DONE], record, model.sweep_due));
            if (model.sweep_due) model.sweep();
          end
          check_counters($sformatf("%s, records after the sweep", where));
        end
        check_image(where);
      end
      reg_write(REG_SWEEP_RECORDS, 0);
      sync_config();
    endtask

    // ingest paced at one beat per 31 or 33 cycles drifts past the readout, which reads a column every 8 cycles, by
    // one cycle a beat; from behind or from ahead, some half-column is written one to three cycles before its slot
    task run_hazard();
      int spacings [4] = '{31, 31, 33, 32};
      int delays [4] = '{0, 24, -1, 4};
      int cycles, prior;
      bit error, found;
      bit [15:0] codes [4];
      start_up();
      reg_write(REG_WEIGHT, 8'h05);
      sync_config();
      for (int round = 0; round < 4; round++) begin
        prior = frames_done;
        for (int index = 0; index < 64; index++) begin
          foreach (codes[k])
            case ($urandom_range(0, 3))
              0: codes[k] = codes_for_rows(0, 63);
              1: codes[k] = codes_for_rows(0, 12);
              2: codes[k] = codes_for_rows(40, 63);
              default: codes[k] = random_codes(8);
            endcase
          acq_queue.push_back(make_beat(codes[0], codes[1], codes[2], codes[3], index == 63));
        end
        acq_spacing = spacings[round];
        if (delays[round] < 0) begin
          // ingest starts a beat ahead of the frame
          wait_accepted(acq_cycles.size() + 1);
          core_ticks(10);
          command(6'b000010);
        end else begin
          acq_hold = 1'b1;
          command(6'b000010);
          core_ticks(delays[round]);
          acq_hold = 1'b0;
        end
        wait_frames(prior + 1);
        cycles = int'(frame_last_cycle - frame_first_cycle);
        note($sformatf("frame with ingest paced at %0d cycles a beat: %0d cycles", spacings[round], cycles));
        if (cycles > 2048) fail($sformatf("the frame took %0d cycles while readout slots met ingest writes", cycles));
        acq_drain();
      end
      acq_spacing = 0;
      check_image("after the hazard frames");

      // one-beat records keep ingest on columns 0 to 3, so a sweep that starts after column 0 reads addresses 0
      // and 1 while their last ingest writes are in flight, and records of a whole image let ingest resume on
      // column 254 or 255, where its first reads meet the sweep's last writes; the mask test runs on intervals
      // that differ from column to column, so the interval reads of both owners meet there too
      scatter_mask_test(8'hC0, 8'h08);
      for (int trial = 0; trial < 16; trial++) begin
        model.float_sweep();
        if (trial < 8) begin
          for (int index = 0; index < 12; index++)
            acq_queue.push_back(make_beat(codes_for_rows(0, 63), random_codes(), random_codes(), random_codes(), 1'b1));
          wait_accepted(acq_cycles.size() + 3);
        end else begin
          for (int index = 0; index < 72; index++)
            acq_queue.push_back(make_beat(codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63),
                                          index == 63));
          wait_accepted(acq_cycles.size() + 64);
        end
        core_ticks(trial % 8);
        command_write(6'b000001, error);
        if (error) fail("SWEEP command got ERROR");
        acq_drain();
        wait_event(EVENT_SWEEP_DONE, "sweep done");
        expect_frame(1'b1);
        prior = frames_done;
        command_write(6'b000010, error);
        wait_frames(prior + 1);
        found = 1'b0;
        for (int place = model.floating_columns(); place >= 0 && !found; place--) found = model.try_sweep_place(place);
        if (!found) fail($sformatf("trial %0d: the frame matches no place of the sweep in the stream", trial));
        else note($sformatf("trial %0d: the sweep came before column %0d of the stream", trial, model.floating_chosen));
        check_counters($sformatf("hazard trial %0d", trial));
      end
      sweep_before_last_column();
    endtask

    // with the mask test off, ingest resumes in the cycle after the sweep's last grant, so a sweep that starts
    // between columns 254 and 255 has ingest read address 510 two grants after the sweep wrote it
    task sweep_before_last_column();
      int resumed = 0;
      bit error;
      bit [15:0] codes [4];
      string where;
      reg_write(REG_CTRL, 0);
      reg_write(REG_DECAY, 8'hB0);
      sync_config();
      if (model.column != 0) begin
        acq_queue.push_back(make_beat(random_codes(), random_codes(), random_codes(), random_codes(), 1'b1));
        acq_drain();
      end

      // one record of 66 beats from column 0, with the sweep asked for a cycle later in each trial
      for (int trial = 0; trial < 8; trial++) begin
        where = $sformatf("sweep near column 255, trial %0d", trial);
        model.float_sweep();
        for (int index = 0; index < 66; index++) begin
          foreach (codes[k]) codes[k] = random_codes();
          if (index == 63) codes[3] = codes_for_rows(0, 63);
          acq_queue.push_back(make_beat(codes[0], codes[1], codes[2], codes[3], index == 65));
        end
        wait_accepted(acq_cycles.size() + 64);
        core_ticks(trial);
        command_write(6'b000001, error);
        if (error) fail("SWEEP command got ERROR");
        acq_drain();
        wait_event(EVENT_SWEEP_DONE, "sweep done");
        place_sweep(224, where);
        if (model.floating_chosen < 0) foreach (model.image[c, r]) model.image[c][r] = model.readback[c][r];
        else note($sformatf("%s: the sweep came before column %0d", where, model.floating_chosen));
        if (model.floating_chosen == 255) resumed++;
      end
      if (resumed == 0) fail("no sweep fell between columns 254 and 255, so ingest never resumed on column 255");
      check_counters("after the sweeps near column 255");
    endtask

    task run_core_reset();
      bit [31:0] data;
      bit error;
      ahb_result_t result;
      longint released, first_after;
      int accepted_before, frames_before;
      bit [31:0] old_word, new_word;
      int dropped;
      start_up();
      program_words(8);
      reg_write(REG_WEIGHT, 8'h23);
      reg_write(REG_IRQ_ENABLE, 8'hC0);
      sync_config();

      // in mid-traffic, with a frame and ingest running
      queue_random_beats(30, 6);
      acq_drain();
      queue_random_beats(400, 6);
      expect_frame();
      command_write(6'b000010, error);
      if (error) fail("FRAME command got ERROR");
      wait_frame_beat(500);
      if (acq_queue.size() < 64) queue_random_beats(64, 6);
      assert_core_reset();
      // CORE_READY reads 0 from the fourth edge after the assertion
      fabric_ticks(3);
      ahb_start_at = $realtime;
      ahb_single(1'b0, REG_STATUS, 0, 3'd2, result);
      if (result.rdata[STATUS_CORE_READY]) fail("STATUS.CORE_READY still set three hclk cycles into a core reset");
      ahb_single(1'b1, REG_COMMAND, 32'h1, 3'd2, result);
      if (!result.error) fail("COMMAND during a core reset was not refused");
      ahb_single(1'b0, MASK_WINDOW, 0, 3'd2, result);
      if (!result.error) fail("a mask read during a core reset was not refused");
      reg_write(REG_WEIGHT, 8'h31);
      reg_read(REG_EVENTS, data);
      if (!data[EVENT_CORE_RESET] || data[EVENT_DROPPED]) fail($sformatf("EVENTS 0x%02h during a core reset, expected CORE_RESET and no DROPPED", data));
      fabric_ticks(2);
      if (vif.irq !== 1'b1) fail("irq low with CORE_RESET set and enabled");
      core_ticks(40);

      // the first cycle after the reset: a beat is offered and a COMMAND is written
      accepted_before = acq_accepted;
      release_core_reset();
      released = core_cycle;
      ahb_single(1'b1, REG_COMMAND, 32'h2, 3'd2, result);
      if (!result.error) fail("COMMAND in the first cycle after a core reset was not refused");
      while (acq_accepted == accepted_before && core_cycle < released + 5000) core_ticks(1);
      if (acq_accepted == accepted_before) begin
        fail("no beat was accepted within 5000 cycles after the core reset");
      end else begin
        first_after = acq_cycles[acq_cycles.size() - 1];
        note($sformatf("first beat accepted %0d cycles after the core reset ended", first_after - released));
        if (first_after - released < 512) fail($sformatf("acq_ready rose %0d cycles after the reset, before the clear pass ended", first_after - released));
      end
      wait_core_ready();
      acq_queue.delete();
      acq_drain();
      clear_events();
      core_ticks(1500);
      reg_read(REG_EVENTS, data);
      if (data[EVENT_SWEEP_DONE] || data[EVENT_FRAME_DONE]) fail($sformatf("EVENTS 0x%02h after the core reset: a pass ran on its own", data));
      if (stray_beats != 0) fail("the abandoned frame sent beats after the reset");
      check_counters("after a core reset in mid-traffic");
      check_image("configuration and image after a core reset");

      // just after a command: neither pass may run again
      for (int trial = 0; trial < 2; trial++) begin
        reg_write(REG_THRESHOLD, 0);
        reg_write(REG_CTRL, 1);
        sync_config();
        if (trial == 0) expect_frame();
        command_write(trial == 0 ? 6'b000010 : 6'b000001, error);
        if (error) fail("command before the reset got ERROR");
        core_ticks(trial);
        assert_core_reset();
        core_ticks(20);
        release_core_reset();
        expect_no_pass("a command just before a core reset");
        check_counters("after a reset just after a command");
        reg_write(REG_CTRL, 0);
      end

      // while a command or a mask write waits for the core, where the later resets may find it acknowledged,
      // then one-cycle pulses whose end can come before the fabric has seen CORE_READY fall; the core must
      // ignore a request that it sees after its reset, so that transfer can only end with ERROR
      dropped = 0;
      for (int trial = 0; trial < 9; trial++) begin
        old_word = model.mask[3];
        new_word = ~old_word;
        clear_events();
        fork
          begin
            if (trial % 3 == 0) ahb_single(1'b1, REG_COMMAND, 32'h1, 3'd2, result);
            else if (trial % 3 == 1) ahb_single(1'b1, REG_COMMAND, 32'h2, 3'd2, result);
            else ahb_single(1'b1, MASK_WINDOW + 12, new_word, 3'd2, result);
          end
          begin
            if (trial < 6) fabric_ticks(2 + trial / 2);
            assert_core_reset();
            if (trial >= 6) release_core_reset();
          end
        join
        reg_read(REG_EVENTS, data);
        note($sformatf("trial %0d: the waiting transfer got %s, EVENTS.DROPPED %b", trial, response_name(result.error), data[EVENT_DROPPED]));
        if (data[EVENT_DROPPED]) dropped++;
        if (data[EVENT_DROPPED] && !result.error) fail($sformatf("trial %0d: a dropped request ended its transfer with OKAY", trial));
        if (trial >= 6 && !result.error) fail($sformatf("trial %0d: a transfer offered just after a core reset ended with OKAY before the resync", trial));
        if (trial < 6) begin
          core_ticks(10);
          release_core_reset();
        end
        expect_no_pass("a request dropped by a core reset");
        if (trial % 3 == 2) begin
          reg_read(MASK_WINDOW + 12, data);
          if (data !== old_word && data !== new_word) fail($sformatf("mask word 3 reads 0x%08h after a dropped write, neither 0x%08h nor 0x%08h", data, old_word, new_word));
          model.mask[3] = data;
        end
      end
      if (dropped == 0) fail("no core reset found a request in flight, so EVENTS.DROPPED was never seen");
      check_counters("after the dropped requests");

      // core resets with the mask test on
      scatter_mask_test(8'hE0, 8'h08);
      for (int trial = 0; trial < 4; trial++) begin
        queue_random_beats(40, 5);
        wait_accepted(acq_cycles.size() + $urandom_range(3, 10));
        if (trial % 2 == 1) begin
          command_write(6'b000001, error);
          if (error) fail("SWEEP command got ERROR");
        end
        core_ticks($urandom_range(0, 40));
        assert_core_reset();
        acq_queue.delete();
        core_ticks(10);
        release_core_reset();
        wait_core_ready();
        queue_random_beats(24, 4);
        acq_drain();
        check_counters($sformatf("core reset with the mask test on, trial %0d", trial));
      end
      check_image("after the core resets with the mask test on");
    endtask

    task run_fabric_reset();
      bit [31:0] data, old_word, new_word;
      bit error, whole, same;
      bit [7:0] seen;
      int prior, sweeps;
      ahb_result_t result;
      bit [7:0] old_weights [6] = '{8'h5A, 8'h0F, 8'hC3, 8'h81, 8'h3C, 8'h7E};
      bit [7:0] new_weights [6] = '{8'hA5, 8'hF0, 8'h3C, 8'h7E, 8'hC3, 8'h81};
      start_up();
      program_words(16);
      reg_write(REG_CTRL, 1);
      reg_write(REG_WEIGHT, 8'h23);
      reg_write(REG_RATIO, 0);
      reg_write(REG_MIN_RECORDS, 3);
      reg_write(REG_IRQ_ENABLE, 8'hFF);
      sync_config();
      command(6'b001000);

      // a fail flag set after CLEAR_FLAGS, then the fabric reset in mid-traffic
      for (int index = 0; index < 40; index++)
        acq_queue.push_back(make_beat(codes_for_rows(0, 63), random_codes(), random_codes(), random_codes(), index % 2 == 1));
      acq_drain();
      if (vif.mask_fail !== model.flags || model.flags == 0) fail($sformatf("mask_fail %b before the fabric reset, model %b", vif.mask_fail, model.flags));
      queue_random_beats(200, 2);
      prior = frames_done;
      expect_frame();
      command_write(6'b000010, error);
      if (error) fail("FRAME command got ERROR");
      wait_frame_beat(300);
      assert_fabric_reset();
      // transfers offered during the reset are not taken
      ahb_through_reset = 1'b1;
      ahb_requests.delete();
      for (int index = 0; index < 6; index++) ahb_requests.push_back(transfer(1'b1, REG_WEIGHT, 32'h77));
      ahb_run();
      ahb_through_reset = 1'b0;
      // the write's address phase ends on the edge that takes the fabric out of reset, so it is not taken
      release_fabric_reset(1);
      ahb_requests.delete();
      ahb_requests.push_back(transfer(1'b1, REG_WEIGHT, 32'h5C));
      ahb_requests.push_back(transfer(1'b0, REG_ID));
      ahb_requests.push_back(transfer(1'b0, REG_WEIGHT));
      ahb_run();
      if (ahb_results[0].error || ahb_results[0].waits != 0) fail("a transfer offered before the fabric left reset got wait states or ERROR");
      if (ahb_results[1].rdata !== ID_VALUE || ahb_results[1].error || ahb_results[1].waits != 0)
        fail($sformatf("first read after the fabric reset: 0x%08h", ahb_results[1].rdata));
      if (ahb_results[2].rdata !== 32'h10) fail($sformatf("WEIGHT reads 0x%08h, written by a transfer offered before the fabric left reset", ahb_results[2].rdata));
      reg_expect(REG_WEIGHT, 32'h10, "WEIGHT after the fabric reset");
      reg_expect(REG_CTRL, 0, "CTRL after the fabric reset");
      reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after the fabric reset");
      // the fail flags come through synchronizers that restart at 0, so their events may be recorded again
      reg_read(REG_EVENTS, data);
      if ((data & 32'hFFFF_FFC7) != 0) fail($sformatf("EVENTS 0x%02h after the fabric reset", data));
      reg_expect(REG_RECORDS, 0, "RECORDS before the first request");
      reg_expect(REG_PIX_HITS, 0, "PIX_HITS0 before the first request");
      reg_read(REG_STATUS, data);
      if (!data[STATUS_CORE_READY] || data[10:8] !== model.flags) fail($sformatf("STATUS 0x%08h after the fabric reset", data));
      if (vif.irq !== 1'b0) fail("irq high after the fabric reset");
      wait_frames(prior + 1);
      acq_drain();
      if (vif.mask_fail !== model.flags) fail($sformatf("mask_fail %b after the fabric reset, model %b", vif.mask_fail, model.flags));
      // the first request carries the defaults; until then the core keeps weight 0x23 and the mask test
      check_image("configuration kept through the fabric reset");
      reg_write(REG_CTRL, 1);
      sync_config();
      queue_random_beats(20, 2);
      acq_drain();
      check_counters("after the fabric reset");
      check_image("defaults sent with the first request");

      // during a configuration update: the core keeps the old or the new weight, whole
      command(6'b000100);
      wait_event(EVENT_CLEAR_DONE, "clear done");
      for (int trial = 0; trial < 6; trial++) begin
        reg_write(REG_WEIGHT, old_weights[trial]);
        sync_config();
        reg_write(REG_WEIGHT, new_weights[trial]);
        fabric_ticks(trial);
        assert_fabric_reset();
        fabric_ticks(2);
        release_fabric_reset();
        core_ticks(60);
        acq_queue.push_back(make_beat(codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), 1'b0));
        acq_drain();
      end
      expect_frame(1'b1);
      prior = frames_done;
      command_write(6'b000010, error);
      wait_frames(prior + 1);
      for (int trial = 0; trial < 6; trial++) begin
        seen = model.readback[4 * trial][0];
        whole = 1'b1;
        for (int c = 4 * trial; c < 4 * trial + 4; c++)
          for (int r = 0; r < ROWS; r++) whole &= model.readback[c][r] == seen;
        if (!whole || (seen != old_weights[trial] && seen != new_weights[trial]))
          fail($sformatf("trial %0d: the core added 0x%02h, neither the old weight 0x%02h nor the new 0x%02h", trial, seen, old_weights[trial], new_weights[trial]));
        for (int c = 4 * trial; c < 4 * trial + 4; c++)
          for (int r = 0; r < ROWS; r++) model.image[c][r] = model.readback[c][r];
      end
      same = 1'b1;
      foreach (model.image[c, r]) same &= model.readback[c][r] == model.image[c][r];
      if (!same) fail("columns outside the trials differ from the model");
      // the next beats take a known weight
      sync_config();

      // during a RATIO update: the core keeps 1 or 2 in 256, and one hit in 256 records fails neither
      acq_queue.push_back(make_beat(random_codes(), random_codes(), random_codes(), random_codes(), 1'b1));
      acq_drain();
      for (int trial = 0; trial < 6; trial++) begin
        reg_write(REG_CTRL, 1);
        reg_write(REG_RATIO, 24'h01_0101);
        reg_write(REG_LOAD_RECORDS, 255);
        reg_write(REG_LOAD_HITS, 0);
        command(6'b101000);
        reg_write(REG_RATIO, 24'h02_0202);
        fabric_ticks(trial);
        assert_fabric_reset();
        fabric_ticks(2);
        release_fabric_reset();
        // both ratios give the same flags, so the model takes the new one
        model.core.ratio = 24'h02_0202;
        acq_queue.push_back(make_beat(codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), 1'b1));
        acq_drain();
        if (vif.mask_fail !== 3'b000) fail($sformatf("trial %0d: mask_fail %b after one hit in 256 records, so the core took a ratio of neither 1 nor 2", trial, vif.mask_fail));
      end
      check_counters("after the RATIO trials");

      // during a mask write: the word is old or new, whole
      for (int trial = 0; trial < 6; trial++) begin
        old_word = 32'h1357_9BDF ^ 32'(trial * 32'h0101_0101);
        new_word = ~old_word;
        mask_write(100 + trial, old_word);
        fork
          ahb_single(1'b1, MASK_WINDOW + 16'(4 * (100 + trial)), new_word, 3'd2, result);
          begin
            fabric_ticks(1 + trial);
            assert_fabric_reset();
          end
        join
        release_fabric_reset();
        wait_core_ready();
        reg_read(MASK_WINDOW + 16'(4 * (100 + trial)), data);
        if (data !== old_word && data !== new_word)
          fail($sformatf("mask word %0d reads 0x%08h after a fabric reset during its write, neither old nor new", 100 + trial, data));
        model.mask[100 + trial] = data;
      end

      // during a FRAME or a SWEEP: run once or not at all
      prior = frames_done;
      expect_frame();
      fork
        ahb_single(1'b1, REG_COMMAND, 32'h2, 3'd2, result);
        begin
          fabric_ticks(2);
          assert_fabric_reset();
        end
      join
      release_fabric_reset();
      core_ticks(3000);
      note($sformatf("a FRAME interrupted by a fabric reset ran %0d times", frames_done - prior));
      if (frame_beat != 0) fail("the frame interrupted by the fabric reset stopped part way");
      if (frames_done - prior > 1) fail("the FRAME ran twice");
      frames_expected = 0;
      model.close_frame();

      fork
        ahb_single(1'b1, REG_COMMAND, 32'h1, 3'd2, result);
        begin
          fabric_ticks(3);
          assert_fabric_reset();
        end
      join
      release_fabric_reset();
      core_ticks(3000);
      expect_frame(1'b1);
      prior = frames_done;
      command_write(6'b000010, error);
      wait_frames(prior + 1);
      sweeps = -1;
      for (int times = 0; times < 3 && sweeps < 0; times++) begin
        same = 1'b1;
        foreach (model.image[c, r]) same &= model.readback[c][r] == model.image[c][r];
        if (same) sweeps = times;
        else model.sweep();
      end
      note($sformatf("a SWEEP interrupted by a fabric reset ran %0d times", sweeps));
      if (sweeps < 0 || sweeps > 1) fail("the SWEEP interrupted by the fabric reset ran twice or left an image of no whole sweep");
      foreach (model.image[c, r]) model.image[c][r] = model.readback[c][r];
      check_image("after the interrupted commands");
    endtask

    // every value 0 to 255 is present: rows 0 to 62 of column c hold c, row 63 holds 255 - c
    task build_every_value();
      bit [15:0] codes [4];
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        reg_write(REG_WEIGHT, 32'(1) << bit_index);
        sync_config();
        for (int beat = 0; beat < 64; beat++) begin
          foreach (codes[k]) codes[k] = ((4 * beat + k) >> bit_index) & 1 ? codes_for_rows(0, 62) : codes_for_rows(63, 63);
          acq_queue.push_back(make_beat(codes[0], codes[1], codes[2], codes[3], beat == 63));
        end
        acq_drain();
      end
    endtask

    task run_decay();
      bit [7:0] factors [4] = '{8'd128, 8'd0, 8'd255, 8'd250};
      bit [7:0] thresholds [4] = '{8'd1, 8'd0, 8'h80, 8'hFF};
      int expected_sweeps, sweeps;
      bit zero;
      start_up();
      program_mask(MASK_ROWS);
      reg_write(REG_CTRL, 1);
      for (int round = 0; round < 4; round++) begin
        expected_sweeps = 0;
        sweeps = 0;
        for (int value = 0; value < 256; value++)
          if (sweeps_to_zero(8'(value), factors[round]) > expected_sweeps) expected_sweeps = sweeps_to_zero(8'(value), factors[round]);
        note($sformatf("DECAY %0d: the model takes every value to zero in %0d sweeps", factors[round], expected_sweeps));
        build_every_value();
        reg_write(REG_DECAY, factors[round]);
        reg_write(REG_THRESHOLD, thresholds[round]);
        sync_config();
        // the first sweep over every value checks every step of the decay; short chains run on to zero
        do begin
          sweep_and_wait();
          sweeps++;
          check_counters($sformatf("OVER after sweep %0d at DECAY %0d", sweeps, factors[round]));
          zero = 1'b1;
          foreach (model.image[c, r]) zero &= model.image[c][r] == 0;
          if (sweeps == 1 || zero) check_image($sformatf("DECAY %0d after %0d sweeps", factors[round], sweeps));
        end while (!zero && expected_sweeps <= 9 && sweeps < 12);
        if (expected_sweeps <= 9 && sweeps != expected_sweeps)
          fail($sformatf("DECAY %0d: the image reached zero after %0d sweeps, expected %0d", factors[round], sweeps, expected_sweeps));
        if (!zero) begin
          command(6'b000100);
          wait_event(EVENT_CLEAR_DONE, "clear done");
        end
      end
    endtask

    task run_fail_compare();
      beat_t hit0, hit1, hit01, miss;
      bit [15:0] codes [4];
      bit [31:0] data;
      longint rise [3];
      start_up();
      // column 0: region 0 rows 0 to 15, region 1 rows 48 to 63; region 2 is disabled or empty everywhere
      for (int c = 0; c < 4; c++) begin
        mask_write(2 * c, c == 0 ? small_word(0) : 32'h0);
        mask_write(2 * c + 1, c == 0 ? interval_field(0, 63, 1'b0) : interval_field(40, 20, 1'b1));
      end
      hit0 = make_beat(codes_for_rows(2, 5), codes_for_rows(0, 63), codes_for_rows(30, 30), codes_for_rows(0, 63), 1'b1);
      hit1 = make_beat(codes_for_rows(50, 50), codes_for_rows(20, 45), codes_for_rows(0, 63), codes_for_rows(63, 63), 1'b1);
      hit01 = make_beat(codes_for_rows(0, 63), codes_for_rows(0, 0), codes_for_rows(0, 63), codes_for_rows(5, 60), 1'b1);
      miss = make_beat(codes_for_rows(20, 40), codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), 1'b1);
      reg_write(REG_IRQ_ENABLE, 8'h38);
      reg_write(REG_CTRL, 1);
      sync_config();

      // ratio 0: a record with no hits never fails, one hit fails once MIN_RECORDS is reached
      acq_queue.push_back(miss);
      acq_drain();
      check_counters("ratio 0, no hits");
      acq_queue.push_back(hit0);
      acq_drain();
      check_counters("ratio 0, one hit in region 0");
      if (vif.mask_fail !== 3'b001) fail($sformatf("mask_fail %b after one hit at ratio 0", vif.mask_fail));
      reg_expect(REG_EVENTS, 32'h08, "EVENTS.FAIL0");
      fabric_ticks(3);
      if (vif.irq !== 1'b1) fail("irq low with FAIL0 set and enabled");
      command(6'b011000);
      clear_events();

      // MIN_RECORDS
      reg_write(REG_MIN_RECORDS, 4);
      sync_config();
      for (int index = 0; index < 5; index++) begin
        acq_queue.push_back(index == 2 ? miss : hit1);
        acq_drain();
        check_counters($sformatf("MIN_RECORDS 4, record %0d", index + 1));
      end
      command(6'b011000);

      // strict compare: WF_HITS * 256 equal to RATIO * RECORDS does not fail
      reg_write(REG_MIN_RECORDS, 1);
      reg_write(REG_RATIO, {8'd0, 8'd128, 8'd1});
      reg_write(REG_LOAD_RECORDS, 255);
      reg_write(REG_LOAD_HITS, 0);
      command(6'b111000);
      acq_queue.push_back(hit0);
      acq_drain();
      check_counters("ratio 1, 1 hit in 256 records");
      reg_write(REG_LOAD_RECORDS, 254);
      command(6'b111000);
      acq_queue.push_back(hit0);
      acq_drain();
      check_counters("ratio 1, 1 hit in 255 records");
      reg_write(REG_LOAD_RECORDS, 1);
      command(6'b111000);
      acq_queue.push_back(hit1);
      acq_drain();
      check_counters("ratio 128, 1 hit in 2 records");
      acq_queue.push_back(hit1);
      acq_drain();
      check_counters("ratio 128, 2 hits in 3 records");

      // both regions failing in the same record raise their flags together
      command(6'b011000);
      reg_write(REG_RATIO, 0);
      sync_config();
      rise = '{0, 0, 0};
      acq_queue.push_back(hit01);
      for (int cycle = 0; cycle < 200; cycle++) begin
        core_ticks(1);
        for (int region = 0; region < 3; region++) if (vif.mask_fail[region] && rise[region] == 0) rise[region] = core_cycle;
      end
      if (rise[0] == 0 || rise[0] != rise[1] || rise[2] != 0) fail($sformatf("fail flags rose at cycles %0d, %0d and %0d", rise[0], rise[1], rise[2]));
      check_counters("two regions in one record");

      // the halving rule near 2^24 - 1
      command(6'b011000);
      reg_write(REG_RATIO, {8'd0, 8'd129, 8'd127});
      reg_write(REG_MIN_RECORDS, 24'h80_0000);
      reg_write(REG_LOAD_RECORDS, 24'hFF_FFFE);
      reg_write(REG_LOAD_HITS, 24'h7F_FFFF);
      command(6'b111000);
      acq_queue.push_back(hit0);
      acq_drain();
      check_counters("RECORDS reaches its maximum");
      for (int index = 0; index < 3; index++) begin
        acq_queue.push_back(index == 1 ? hit01 : hit0);
        acq_drain();
        check_counters($sformatf("record %0d from the maximum", index + 1));
        command(6'b001000);
      end
      // every record hit, so WF_HITS + hit needs a 25th bit at the halving
      reg_write(REG_LOAD_RECORDS, 24'hFF_FFFF);
      reg_write(REG_LOAD_HITS, 24'hFF_FFFF);
      reg_write(REG_RATIO, {8'd255, 8'd255, 8'd255});
      command(6'b111000);
      acq_queue.push_back(hit0);
      acq_drain();
      check_counters("halving with WF_HITS at its maximum");

      // CLEAR_COUNTERS returns the counts that it clears; records with the mask test off are not counted
      command(6'b010000);
      for (int offset = REG_RECORDS; offset < REG_OVER; offset += 4) begin
        reg_read(16'(offset), data);
        if (data !== counter_read(snapshot_expected, 16'(offset))) fail($sformatf("snapshot of CLEAR_COUNTERS at 0x%04h reads 0x%0h", offset, data));
      end
      reg_write(REG_CTRL, 0);
      sync_config();
      acq_queue.push_back(hit01);
      acq_drain();
      check_counters("mask test off");
      check_irq("end of the fail compare");

      // 32 pixel bits of a region in one grant
      command(6'b011000);
      program_mask(MASK_HALVES);
      reg_write(REG_CTRL, 1);
      reg_write(REG_WEIGHT, 8'h11);
      reg_write(REG_RATIO, {8'd255, 8'd200, 8'd128});
      reg_write(REG_MIN_RECORDS, 3);
      sync_config();
      for (int record = 0; record < 10; record++) begin
        for (int beat = 0; beat < (record % 4 == 3 ? 1 : 2); beat++) begin
          foreach (codes[k])
            case (record == 0 ? 0 : (record + 2 * beat + k) % 5)
              // minimum code above the maximum
              1: codes[k] = 16'h00FF;
              2: codes[k] = codes_for_rows(0, 31);
              3: codes[k] = codes_for_rows(32, 63);
              default: codes[k] = codes_for_rows(0, 63);
            endcase
          acq_queue.push_back(make_beat(codes[0], codes[1], codes[2], codes[3], beat == 1 || record % 4 == 3));
        end
        acq_drain();
        check_counters($sformatf("whole half-columns, record %0d", record));
      end
      // threshold 0 counts every pixel of every interval, threshold 1 the columns written above
      reg_write(REG_DECAY, 8'hF0);
      for (int threshold = 0; threshold < 2; threshold++) begin
        reg_write(REG_THRESHOLD, threshold);
        sweep_and_wait();
        check_counters($sformatf("OVER of whole half-columns at threshold %0d", threshold));
      end
      check_image("whole half-columns");
      record_end_order();
    endtask

    task read_snapshot(output bit [31:0] values [10]);
      ahb_requests.delete();
      for (int index = 0; index < 10; index++) ahb_requests.push_back(transfer(1'b0, 16'(REG_RECORDS + 4 * index)));
      ahb_run();
      foreach (values[index]) values[index] = ahb_results[index].rdata;
    endtask

    // a record end and a request never interleave: the snapshot of the request counts the record or not, and the
    // record's region test used the configuration and counters on the same side of the request
    task record_end_order();
      program_mask(MASK_REGION0);
      reg_write(REG_CTRL, 1);
      reg_write(REG_WEIGHT, 1);

      // CLEAR_FLAGS, with every record failing region 0
      reg_write(REG_RATIO, 0);
      reg_write(REG_MIN_RECORDS, 1);
      order_sweep("CLEAR_FLAGS", 6'b001000, 3'b000, 3'b001);

      // LOAD_COUNTERS; after the load one hit makes RECORDS 0x101 and WF_HITS 0x101, 0x100 and 0x100, all over 255 in 256
      reg_write(REG_RATIO, 24'hFF_FFFF);
      reg_write(REG_LOAD_RECORDS, 24'h100);
      reg_write(REG_LOAD_HITS, 24'h100);
      order_sweep("LOAD_COUNTERS", 6'b100000, 3'b001, 3'b111);

      // MIN_RECORDS and a COMMAND of 0 in back-to-back transfers, which one request carries
      reg_write(REG_RATIO, 0);
      order_sweep("MIN_RECORDS", 6'b000000, 3'b000, 3'b001, REG_MIN_RECORDS, 24'hFF_FFFF, 1);
      check_counters("after the record end order");
    endtask

    // one trial for each spacing from 0 to 60 cycles, from cleared counters and flags; config_offset, when it is a
    // configuration register, starts each trial at config_from and goes to the core with the request at config_to
    task order_sweep(string what, bit [5:0] bits, bit [2:0] flags_before, bit [2:0] flags_after,
                     bit [15:0] config_offset = 0, bit [31:0] config_from = 0, bit [31:0] config_to = 0);
      bit [31:0] values [10];
      bit record_first;
      int records_first = 0;
      string order = "";
      for (int spacing = 0; spacing <= 60; spacing++) begin
        if (is_config_register(config_offset)) reg_write(config_offset, config_from);
        command(6'b011000);

        // the last trial's counters, as CLEAR_COUNTERS returns them
        read_snapshot(values);
        foreach (values[index])
          if (values[index] !== counter_read(snapshot_expected, 16'(REG_RECORDS + 4 * index)))
            fail($sformatf("%s, before D %0d: snapshot 0x%04h reads 0x%0h, model 0x%0h", what, spacing, REG_RECORDS + 4 * index,
                           values[index], counter_read(snapshot_expected, 16'(REG_RECORDS + 4 * index))));

        order_trial($sformatf("%s at D %0d", what, spacing), spacing, bits, flags_before, flags_after, record_first,
                    config_offset, config_to);
        records_first += record_first;
        order = {order, record_first ? "r" : "q"};
      end
      note($sformatf("%s: the record came first for %0d spacings and the request for %0d; D 0 to 60 (r record, q request): %s", what,
                     records_first, 61 - records_first, order));
    endtask

    // the beat is taken in cycle 0 and the request's transfers start `spacing` cycles later; flags_before and
    // flags_after are mask_fail once the record and the request have both acted, in either order
    task order_trial(string where, int spacing, bit [5:0] bits, bit [2:0] flags_before, bit [2:0] flags_after,
                     output bit record_first, input bit [15:0] config_offset = 0, input bit [31:0] config_data = 0);
      counters_t held, ended;
      bit [2:0] held_flags, ended_flags, hit, settled, high, low;
      bit [31:0] values [10];
      bit [15:0] offset;
      bit [31:0] expected;
      longint taken;
      bit good;
      // one record
      held = model.count;
      held_flags = model.flags;
      acq_queue.push_back(make_beat(codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), codes_for_rows(0, 63), 1'b1));
      wait_accepted(acq_cycles.size() + 1);
      taken = acq_cycles[acq_cycles.size() - 1];
      ended = model.count;
      ended_flags = model.flags;
      for (int region = 0; region < 3; region++) hit[region] = ended.wf_hits[region] != held.wf_hits[region];
      while (core_cycle < taken + spacing) core_ticks(1);

      // the request; until the snapshot gives the order, the model holds the flags of both and the monitor lets them fall
      flags_may_clear = 1'b1;
      model.flags |= flags_before | flags_after;
      ahb_requests.delete();
      if (is_config_register(config_offset)) ahb_requests.push_back(transfer(1'b1, config_offset, config_data));
      ahb_requests.push_back(transfer(1'b1, REG_COMMAND, {26'd0, bits}));
      ahb_run();
      foreach (ahb_results[index]) if (ahb_results[index].error) fail($sformatf("%s: transfer %0d of the request got ERROR", where, index));
      if (is_config_register(config_offset)) model.write_register(config_offset, config_data);

      // the record may end up to 64 cycles after its beat, so mask_fail is watched that long after the request
      high = 3'b000;
      low = 3'b111;
      fork
        begin
          for (int cycle = 0; cycle < 64; cycle++) begin
            core_ticks(1);
            high |= vif.mask_fail;
            low &= vif.mask_fail;
          end
        end
        read_snapshot(values);
      join

      // order from the snapshot
      record_first = values[0] == 32'(ended.records);
      if (!record_first && values[0] != 32'(held.records))
        fail($sformatf("%s: RECORDS snapshot reads 0x%0h, neither 0x%0h nor 0x%0h", where, values[0], held.records, ended.records));
      for (int index = 1; index < 10; index++) begin
        offset = 16'(REG_RECORDS + 4 * index);
        expected = counter_read(record_first ? ended : held, offset);
        // PIX_HITS counts column by column, so a request ahead of the record end may see part of the record's hits
        if (!record_first && offset >= REG_PIX_HITS && offset < REG_OVER)
          good = values[index] >= expected && values[index] <= counter_read(ended, offset);
        else good = values[index] == expected;
        if (!good) fail($sformatf("%s: snapshot 0x%04h reads 0x%0h with the record %s the request, expected 0x%0h", where, offset,
                                  values[index], record_first ? "before" : "after", expected));
      end

      // fail flags
      settled = record_first ? flags_before : flags_after;
      if (record_first && (high != settled || low != settled))
        fail($sformatf("%s: the snapshot counts the record, but mask_fail is %b after the request (always set %b, ever set %b), expected %b throughout",
                       where, vif.mask_fail, low, high, settled));
      if (!record_first && (vif.mask_fail !== settled || high != settled))
        fail($sformatf("%s: the snapshot leaves the record after the request, but mask_fail is %b (ever set %b), expected %b",
                       where, vif.mask_fail, high, settled));

      // the model on the snapshot's side; a record after the request is counted again from what the request left
      if (record_first) model.flags = ended_flags;
      else begin
        model.count.records = held.records;
        model.count.wf_hits = held.wf_hits;
        model.flags = held_flags;
      end
      model.deliver_config();
      model.apply_counter_commands(bits);
      if (!record_first) model.count_record(hit);
      // a design that disagrees is reported once above, not by the monitor in every later cycle
      if (vif.mask_fail !== model.flags) model.flags = vif.mask_fail;
      flags_may_clear = 1'b0;
    endtask

    task run_ordering();
      bit error;
      int prior;
      start_up();
      reg_write(REG_WEIGHT, 8'h40);
      sync_config();
      queue_random_beats(96, 9);
      acq_drain();

      // WEIGHT, DECAY and SWEEP in consecutive transfers; the DECAY written after the command is not the sweep's
      clear_events();
      ahb_requests.delete();
      ahb_requests.push_back(transfer(1'b1, REG_WEIGHT, 32'h07));
      ahb_requests.push_back(transfer(1'b1, REG_DECAY, 32'h55));
      ahb_requests.push_back(transfer(1'b1, REG_COMMAND, 32'h01));
      ahb_requests.push_back(transfer(1'b1, REG_DECAY, 32'h00));
      ahb_run();
      if (ahb_results[2].error) fail("SWEEP command got ERROR");
      model.write_register(REG_WEIGHT, 32'h07);
      model.write_register(REG_DECAY, 32'h55);
      model.deliver_config();
      model.sweep();
      model.write_register(REG_DECAY, 32'h00);
      wait_event(EVENT_SWEEP_DONE, "sweep done");
      check_image("sweep with the factor written just before it");
      queue_random_beats(20, 4);
      acq_drain();
      check_image("ingest with the weight written with the sweep");

      // SWEEP and FRAME in one command: the sweep first
      reg_write(REG_DECAY, 32'hC0);
      prior = frames_done;
      command(6'b000011);
      wait_frames(prior + 1);
      wait_event(EVENT_SWEEP_DONE, "sweep done");

      // SWEEP asked for twice while a frame runs: the frame first, then one sweep
      prior = frames_done;
      expect_frame();
      command_write(6'b000010, error);
      core_ticks(100);
      command_write(6'b000001, error);
      command_write(6'b000001, error);
      wait_frames(prior + 1);
      model.sweep();
      wait_event(EVENT_SWEEP_DONE, "sweep done");
      check_image("one sweep after the frame");

      // FRAME asked for twice while a sweep runs: the sweep first, then one frame
      prior = frames_done;
      command(6'b000001);
      command_write(6'b000010, error);
      expect_frame();
      command_write(6'b000010, error);
      wait_frames(prior + 1);
      core_ticks(3000);
      if (frames_done != prior + 1 || stray_beats != 0) fail("a FRAME asked for twice while waiting ran twice");
      wait_event(EVENT_SWEEP_DONE, "sweep done");

      // CLEAR_IMAGE with SWEEP and FRAME: the clear first
      queue_random_beats(30, 3);
      acq_drain();
      prior = frames_done;
      command(6'b000111);
      wait_frames(prior + 1);
      wait_event(EVENT_CLEAR_DONE, "clear done");

      // CLEAR_COUNTERS then LOAD_COUNTERS in one command
      reg_write(REG_LOAD_RECORDS, 24'h12_3456);
      reg_write(REG_LOAD_HITS, 24'h00_0789);
      command(6'b110000);
      check_counters("CLEAR_COUNTERS with LOAD_COUNTERS");
      command(6'b010000);
      check_counters("CLEAR_COUNTERS");
    endtask

    task automatic_sweeps();
      int waited = 0;
      acq_drain();
      // a commanded sweep restarts the count of records towards the automatic one
      sweep_and_wait();
      reg_write(REG_SWEEP_RECORDS, $urandom_range(1, 4));
      sync_config();
      acq_pause_on_sweep = 1'b1;
      queue_random_beats($urandom_range(10, 30), $urandom_range(1, 5));
      while ((acq_queue.size() > 0 || vif.acq_valid || acq_hold) && waited < 20000) begin
        while (!acq_hold && (acq_queue.size() > 0 || vif.acq_valid) && waited < 20000) begin
          core_ticks(1);
          waited++;
        end
        if (acq_hold) begin
          wait_event(EVENT_SWEEP_DONE, "automatic sweep done");
          model.sweep();
          acq_hold = 1'b0;
        end
      end
      if (waited >= 20000) fail("acquisition: automatic sweeps did not let the beats through");
      acq_pause_on_sweep = 1'b0;
      reg_write(REG_SWEEP_RECORDS, 0);
      sync_config();
      acq_drain();
    endtask

    task run_random();
      bit [31:0] data;
      int word;
      start_up();
      program_mask(MASK_ENVELOPE);
      reg_write(REG_CTRL, 1);
      reg_write(REG_RATIO, {8'($urandom_range(0, 60)), 8'($urandom_range(0, 60)), 8'($urandom_range(0, 60))});
      reg_write(REG_MIN_RECORDS, $urandom_range(1, 20));
      reg_write(REG_IRQ_ENABLE, 8'($urandom));
      sync_config();
      for (int step = 0; step < 40; step++) begin
        case ($urandom_range(0, 9))
          0, 1, 2: begin
            queue_random_beats($urandom_range(1, 40), $urandom_range(1, 12), $urandom_range(0, 63));
            acq_spacing = $urandom_range(0, 3) == 0 ? $urandom_range(8, 20) : 0;
            if ($urandom_range(0, 1)) acq_drain();
          end
          3: begin
            disp_ready_percent = $urandom_range(0, 1) ? 100 : $urandom_range(30, 95);
            queue_random_beats($urandom_range(0, 120), $urandom_range(1, 12));
            frame_and_wait(40000);
            acq_drain();
            disp_ready_percent = 100;
          end
          4: begin
            acq_drain();
            reg_write(REG_DECAY, $urandom_range(150, 255));
            reg_write(REG_THRESHOLD, $urandom_range(0, 80));
            reg_write(REG_WEIGHT, $urandom_range(1, 64));
            sweep_and_wait();
          end
          5: begin
            acq_drain();
            for (int index = 0; index < 4; index++) begin
              word = $urandom_range(0, MASK_WORDS - 1);
              mask_write(word, $urandom);
              if ($urandom_range(0, 1)) mask_expect(word, model.mask[word], "mask word read back");
            end
          end
          6: begin
            acq_drain();
            check_counters($sformatf("random step %0d", step));
            if ($urandom_range(0, 1)) command(6'($urandom_range(0, 3)) << 3);
          end
          7: automatic_sweeps();
          8: begin
            reg_read(REG_ID, data);
            if (data !== ID_VALUE) fail("ID");
            reg_read(REG_STATUS, data);
            reg_write(REG_EVENTS, $urandom);
            reg_write(REG_IRQ_ENABLE, $urandom);
            reg_expect(REG_RATIO, config_read(model.fabric, REG_RATIO), "RATIO");
          end
          default: begin
            acq_drain();
            command(6'b000100);
            wait_event(EVENT_CLEAR_DONE, "clear done");
          end
        endcase
      end
      acq_spacing = 0;
      acq_drain();
      check_counters("end of the random run");
      check_image("end of the random run");
      check_irq("end of the random run");
    endtask

    task finish();
      errors += vif.ahb_violations;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($urandom(seed));
      $display("%s: seed %0d, clk period %.3f ns", test_name, seed, period_ns);
      fork
        count_core_cycles();
        count_fabric_cycles();
        source();
        sink();
        core_monitor();
      join_none
      case (test_name)
        "workload":     run_workload();
        "backpressure": run_backpressure();
        "ahb":          run_ahb();
        "readback":     run_readback();
        "concurrent":   run_concurrent();
        "hazard":       run_hazard();
        "core_reset":   run_core_reset();
        "fabric_reset": run_fabric_reset();
        "decay":        run_decay();
        "ratio_compare": run_fail_compare();
        "ordering":     run_ordering();
        "random":       run_random();
        default:        fail($sformatf("no run named %s", test_name));
      endcase
      core_ticks(20);
      if (stray_beats != 0) fail($sformatf("%0d display beats arrived with no frame asked for", stray_beats));
      if (frames_expected != 0) fail("a frame asked for never completed");
      finish();
    endtask

  endclass

endpackage
