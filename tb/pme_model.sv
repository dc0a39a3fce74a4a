package pme_model_pkg;

  localparam int COLUMNS = 256;
  localparam int ROWS = 64;
  localparam int MASK_WORDS = 512;
  localparam int FRAME_BEATS = 2048;
  localparam int RECENT_BEATS = 4;

  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_CTRL = 16'h004;
  localparam bit [15:0] REG_WEIGHT = 16'h008;
  localparam bit [15:0] REG_DECAY = 16'h00C;
  localparam bit [15:0] REG_THRESHOLD = 16'h010;
  localparam bit [15:0] REG_SWEEP_RECORDS = 16'h014;
  localparam bit [15:0] REG_MIN_RECORDS = 16'h018;
  localparam bit [15:0] REG_RATIO = 16'h01C;
  localparam bit [15:0] REG_LOAD_RECORDS = 16'h020;
  localparam bit [15:0] REG_LOAD_HITS = 16'h024;
  localparam bit [15:0] REG_COMMAND = 16'h030;
  localparam bit [15:0] REG_STATUS = 16'h034;
  localparam bit [15:0] REG_EVENTS = 16'h038;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h03C;
  localparam bit [15:0] REG_RECORDS = 16'h040;
  localparam bit [15:0] REG_WF_HITS = 16'h044;
  localparam bit [15:0] REG_PIX_HITS = 16'h050;
  localparam bit [15:0] REG_OVER = 16'h05C;
  localparam bit [15:0] MASK_WINDOW = 16'h1000;

  localparam bit [31:0] ID_VALUE = 32'h504D_0100;

  localparam int CMD_SWEEP = 0;
  localparam int CMD_FRAME = 1;
  localparam int CMD_CLEAR_IMAGE = 2;
  localparam int CMD_CLEAR_FLAGS = 3;
  localparam int CMD_CLEAR_COUNTERS = 4;
  localparam int CMD_LOAD_COUNTERS = 5;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_CLEAR_BUSY = 1;
  localparam int STATUS_SWEEP_BUSY = 2;
  localparam int STATUS_FRAME_BUSY = 3;
  localparam int STATUS_CHANNEL_BUSY = 4;

  localparam int EVENT_CLEAR_DONE = 0;
  localparam int EVENT_SWEEP_DONE = 1;
  localparam int EVENT_FRAME_DONE = 2;
  localparam int EVENT_FAIL = 3;
  localparam int EVENT_DROPPED = 6;
  localparam int EVENT_CORE_RESET = 7;

  localparam bit [23:0] RECORDS_MAX = 24'hFF_FFFF;

  typedef struct packed {
    bit        mask_en;
    bit [7:0]  weight;
    bit [7:0]  decay;
    bit [7:0]  threshold;
    bit [15:0] sweep_records;
    bit [23:0] min_records;
    bit [23:0] ratio;
    bit [23:0] load_records;
    bit [23:0] load_hits;
  } config_t;

  typedef struct packed {
    bit [23:0]      records;
    bit [2:0][23:0] wf_hits;
    bit [2:0][31:0] pix_hits;
    bit [2:0][15:0] over;
  } counters_t;

  function automatic config_t default_config();
    config_t value;
    value = '0;
    value.weight = 8'h10;
    value.decay = 8'hE0;
    value.threshold = 8'h40;
    value.min_records = 24'd1;
    return value;
  endfunction

  // register value after a write; unlisted bits read 0
  function automatic bit [31:0] writable_bits(bit [15:0] offset, bit [31:0] data);
    case (offset)
      REG_CTRL:          return {31'd0, data[0]};
      REG_WEIGHT,
      REG_DECAY,
      REG_THRESHOLD,
      REG_IRQ_ENABLE:    return {24'd0, data[7:0]};
      REG_SWEEP_RECORDS: return {16'd0, data[15:0]};
      REG_MIN_RECORDS,
      REG_RATIO,
      REG_LOAD_RECORDS,
      REG_LOAD_HITS:     return {8'd0, data[23:0]};
      default:           return 32'd0;
    endcase
  endfunction

  function automatic bit is_config_register(bit [15:0] offset);
    return offset >= REG_CTRL && offset <= REG_LOAD_HITS;
  endfunction

  function automatic config_t config_write(config_t value, bit [15:0] offset, bit [31:0] data);
    config_t result = value;
    case (offset)
      REG_CTRL:          result.mask_en = data[0];
      REG_WEIGHT:        result.weight = data[7:0];
      REG_DECAY:         result.decay = data[7:0];
      REG_THRESHOLD:     result.threshold = data[7:0];
      REG_SWEEP_RECORDS: result.sweep_records = data[15:0];
      REG_MIN_RECORDS:   result.min_records = data[23:0];
      REG_RATIO:         result.ratio = data[23:0];
      REG_LOAD_RECORDS:  result.load_records = data[23:0];
      REG_LOAD_HITS:     result.load_hits = data[23:0];
      default:           ;
    endcase
    return result;
  endfunction

  function automatic bit [31:0] config_read(config_t value, bit [15:0] offset);
    case (offset)
      REG_CTRL:          return {31'd0, value.mask_en};
      REG_WEIGHT:        return {24'd0, value.weight};
      REG_DECAY:         return {24'd0, value.decay};
      REG_THRESHOLD:     return {24'd0, value.threshold};
      REG_SWEEP_RECORDS: return {16'd0, value.sweep_records};
      REG_MIN_RECORDS:   return {8'd0, value.min_records};
      REG_RATIO:         return {8'd0, value.ratio};
      REG_LOAD_RECORDS:  return {8'd0, value.load_records};
      REG_LOAD_HITS:     return {8'd0, value.load_hits};
      default:           return 32'd0;
    endcase
  endfunction

  function automatic bit [31:0] counter_read(counters_t value, bit [15:0] offset);
    case (offset)
      REG_RECORDS:       return {8'd0, value.records};
      REG_WF_HITS:       return {8'd0, value.wf_hits[0]};
      REG_WF_HITS + 4:   return {8'd0, value.wf_hits[1]};
      REG_WF_HITS + 8:   return {8'd0, value.wf_hits[2]};
      REG_PIX_HITS:      return value.pix_hits[0];
      REG_PIX_HITS + 4:  return value.pix_hits[1];
      REG_PIX_HITS + 8:  return value.pix_hits[2];
      REG_OVER:          return {16'd0, value.over[0]};
      REG_OVER + 4:      return {16'd0, value.over[1]};
      REG_OVER + 8:      return {16'd0, value.over[2]};
      default:           return 32'd0;
    endcase
  endfunction

  // lane operations
  function automatic bit [7:0] add_pixel(bit [7:0] pixel, bit [7:0] weight);
    int sum = int'(pixel) + int'(weight);
    return sum > 255 ? 8'd255 : sum[7:0];
  endfunction

  function automatic bit [7:0] decay_pixel(bit [7:0] pixel, bit [7:0] factor);
    int rounded;
    if (pixel == 0) return 8'd0;
    rounded = (int'(pixel) * int'(factor) + 128) >> 8;
    return rounded < int'(pixel) - 1 ? rounded[7:0] : pixel - 8'd1;
  endfunction

  function automatic int sweeps_to_zero(bit [7:0] pixel, bit [7:0] factor);
    int sweeps = 0;
    while (pixel != 0) begin
      pixel = decay_pixel(pixel, factor);
      sweeps++;
    end
    return sweeps;
  endfunction

  // rows of one column of a beat; codes swap when the minimum is above the maximum
  function automatic void column_span(bit [15:0] codes, output int low, output int high);
    bit [7:0] lower = codes[7:0];
    bit [7:0] upper = codes[15:8];
    if (lower > upper) begin
      lower = codes[15:8];
      upper = codes[7:0];
    end
    low = int'(lower[7:2]);
    high = int'(upper[7:2]);
  endfunction

  function automatic bit [15:0] codes_for_rows(int low, int high);
    bit [7:0] lower = 8'(low * 4);
    bit [7:0] upper = 8'(high * 4 + 3);
    return {upper, lower};
  endfunction

  function automatic bit [31:0] interval_field(int low, int high, bit enable);
    return {19'd0, enable, 6'(high), 6'(low)};
  endfunction

  class pme_model;

    bit [7:0]  image [COLUMNS][ROWS];
    bit [31:0] mask [MASK_WORDS];

    config_t   fabric;
    config_t   core;
    counters_t count;
    bit [2:0]  flags;
    bit [2:0]  record_hit;
    int        column;
    int        records_since_sweep;
    bit        sweep_due;
    int        beats;
    int        records_ended;

    // a frame as the display port delivered it
    bit [7:0]  readback [COLUMNS][ROWS];

    // frame readout: every value that a pixel held since the frame was asked for
    bit         frame_open;
    bit [255:0] allowed [COLUMNS][ROWS];

    // the last beats, for the values that the design may not have written yet
    int        recent_column [RECENT_BEATS];
    bit [7:0]  recent_before [RECENT_BEATS][4][ROWS];
    bit        recent_valid [RECENT_BEATS];
    int        recent_next;

    // a sweep whose place in a stream of beats is not known
    bit        sweep_floating;
    bit [7:0]  floating_start [COLUMNS][ROWS];
    bit [7:0]  trial [COLUMNS][ROWS];
    bit [15:0] floating_codes [$];
    bit [7:0]  floating_weight [$];
    int        floating_column [$];
    int        floating_chosen;
    bit [15:0] floating_over [3];

    function new();
      fabric = default_config();
      core = default_config();
      count = '0;
      flags = '0;
      foreach (mask[word]) mask[word] = '0;
      reset_core();
    endfunction

    function void reset_core();
      foreach (image[c, r]) image[c][r] = '0;
      count = '0;
      flags = '0;
      record_hit = '0;
      column = 0;
      records_since_sweep = 0;
      sweep_due = 1'b0;
      frame_open = 1'b0;
      sweep_floating = 1'b0;
      foreach (recent_valid[index]) recent_valid[index] = 1'b0;
      recent_next = 0;
    endfunction

    function void reset_fabric();
      fabric = default_config();
    endfunction

    function void write_register(bit [15:0] offset, bit [31:0] data);
      fabric = config_write(fabric, offset, data);
    endfunction

    // a request reached the core with the whole fabric configuration
    function void deliver_config();
      core = fabric;
    endfunction

    function bit in_region(int region, int c, int r);
      bit [31:0] word = mask[c * 2 + (region == 2 ? 1 : 0)];
      int shift = region == 1 ? 16 : 0;
      int low = int'(word[shift +: 6]);
      int high = int'(word[shift + 6 +: 6]);
      return word[shift + 12] && low <= r && r <= high;
    endfunction

    function void ingest_column(bit [15:0] codes);
      int low, high;
      int hits [3];
      column_span(codes, low, high);
      for (int r = low; r <= high; r++) begin
        image[column][r] = add_pixel(image[column][r], core.weight);
        if (frame_open) allowed[column][r][image[column][r]] = 1'b1;
      end
      if (sweep_floating) begin
        floating_codes.push_back(codes);
        floating_weight.push_back(core.weight);
        floating_column.push_back(column);
      end
      if (core.mask_en) begin
        for (int region = 0; region < 3; region++) begin
          hits[region] = 0;
          for (int r = low; r <= high; r++) if (in_region(region, column, r)) hits[region]++;
          if (hits[region] > 0) record_hit[region] = 1'b1;
          if (64'(count.pix_hits[region]) + 64'(hits[region]) > 64'hFFFF_FFFF) count.pix_hits[region] = '1;
          else count.pix_hits[region] += 32'(hits[region]);
        end
      end
      column = (column + 1) % COLUMNS;
    endfunction

    function void ingest_beat(bit [63:0] data, bit last);
      recent_column[recent_next] = column;
      for (int k = 0; k < 4; k++)
        for (int r = 0; r < ROWS; r++) recent_before[recent_next][k][r] = image[(column + k) % COLUMNS][r];
      recent_valid[recent_next] = 1'b1;
      recent_next = (recent_next + 1) % RECENT_BEATS;
      for (int k = 0; k < 4; k++) ingest_column(data[16 * k +: 16]);
      beats++;
      if (last) begin
        column = 0;
        end_record();
      end
    endfunction

    function void end_record();
      if (core.mask_en) count_record(record_hit);
      record_hit = '0;
      records_ended++;
      records_since_sweep++;
      // the bench never lowers SWEEP_RECORDS below the count, where >= and == would differ
      if (core.sweep_records != 0 && records_since_sweep >= int'(core.sweep_records)) sweep_due = 1'b1;
    endfunction

    // RECORDS and WF_HITS take one record, then every region is tested
    function void count_record(bit [2:0] hit);
      bit [24:0] sum;
      bit [31:0] left, right;
      if (count.records == RECORDS_MAX) begin
        count.records = 24'h80_0000;
        for (int region = 0; region < 3; region++) begin
          sum = 25'(count.wf_hits[region]) + 25'(hit[region]);
          count.wf_hits[region] = sum[24:1];
        end
      end else begin
        count.records += 24'd1;
        for (int region = 0; region < 3; region++) count.wf_hits[region] += 24'(hit[region]);
      end
      for (int region = 0; region < 3; region++) begin
        left = {count.wf_hits[region], 8'd0};
        right = 32'(core.ratio[8 * region +: 8]) * 32'(count.records);
        if (count.records >= core.min_records && left > right) flags[region] = 1'b1;
      end
    endfunction

    function void sweep();
      int over [3];
      bit [7:0] pixel;
      over = '{0, 0, 0};
      foreach (image[c, r]) begin
        pixel = decay_pixel(image[c][r], core.decay);
        image[c][r] = pixel;
        if (core.mask_en && pixel >= core.threshold)
          for (int region = 0; region < 3; region++) if (in_region(region, c, r)) over[region]++;
      end
      for (int region = 0; region < 3; region++) count.over[region] = 16'(over[region]);
      records_since_sweep = 0;
      sweep_due = 1'b0;
    endfunction

    function void clear_image();
      foreach (image[c, r]) image[c][r] = '0;
    endfunction

    function void apply_counter_commands(bit [5:0] command);
      if (command[CMD_CLEAR_COUNTERS]) begin
        count.records = '0;
        count.wf_hits = '0;
        count.pix_hits = '0;
      end
      if (command[CMD_LOAD_COUNTERS]) begin
        count.records = core.load_records;
        for (int region = 0; region < 3; region++) count.wf_hits[region] = core.load_hits;
      end
      if (command[CMD_CLEAR_FLAGS]) flags = '0;
    endfunction

    // readout
    function bit [63:0] beat_data(int index);
      int c = index / 8;
      int j = index % 8;
      bit [63:0] data;
      for (int m = 0; m < 8; m++) data[8 * m +: 8] = image[c][8 * j + m];
      return data;
    endfunction

    // ingest has been idle long enough for every accepted beat to be written
    function void writes_landed();
      foreach (recent_valid[index]) recent_valid[index] = 1'b0;
    endfunction

    function void open_frame();
      int slot;
      foreach (image[c, r]) begin
        allowed[c][r] = '0;
        allowed[c][r][image[c][r]] = 1'b1;
      end
      for (int age = 0; age < RECENT_BEATS; age++) begin
        slot = (recent_next + age) % RECENT_BEATS;
        if (recent_valid[slot])
          for (int k = 0; k < 4; k++)
            for (int r = 0; r < ROWS; r++)
              allowed[(recent_column[slot] + k) % COLUMNS][r][recent_before[slot][k][r]] = 1'b1;
      end
      frame_open = 1'b1;
    endfunction

    function void close_frame();
      frame_open = 1'b0;
    endfunction

    // rows of the beat whose value the pixel never held in the frame's window
    function bit [7:0] beat_mismatch(int index, bit [63:0] data);
      int c = index / 8;
      int j = index % 8;
      bit [7:0] wrong = '0;
      for (int m = 0; m < 8; m++) begin
        if (frame_open) wrong[m] = !allowed[c][8 * j + m][data[8 * m +: 8]];
        else wrong[m] = data[8 * m +: 8] != image[c][8 * j + m];
      end
      return wrong;
    endfunction

    // the ingest stream goes on while a sweep waits for a column boundary; the image keeps every
    // column in order and the sweep is placed later, from the frame read back
    function void float_sweep();
      foreach (image[c, r]) floating_start[c][r] = image[c][r];
      floating_codes.delete();
      floating_weight.delete();
      floating_column.delete();
      sweep_floating = 1'b1;
      floating_chosen = -1;
    endfunction

    // replays the stream with the sweep before column `place`, and compares with the image read back
    function bit try_sweep_place(int place);
      int c, low, high;
      int over [3];
      bit [7:0] pixel;
      foreach (trial[x, r]) trial[x][r] = floating_start[x][r];
      over = '{0, 0, 0};
      for (int index = 0; index <= floating_codes.size(); index++) begin
        if (index == place) begin
          foreach (trial[x, r]) begin
            pixel = decay_pixel(trial[x][r], core.decay);
            trial[x][r] = pixel;
            if (core.mask_en && pixel >= core.threshold)
              for (int region = 0; region < 3; region++) if (in_region(region, x, r)) over[region]++;
          end
        end
        if (index < floating_codes.size()) begin
          c = floating_column[index];
          column_span(floating_codes[index], low, high);
          for (int r = low; r <= high; r++) trial[c][r] = add_pixel(trial[c][r], floating_weight[index]);
        end
      end
      foreach (trial[x, r]) if (trial[x][r] != readback[x][r]) return 1'b0;
      foreach (trial[x, r]) image[x][r] = trial[x][r];
      for (int region = 0; region < 3; region++) floating_over[region] = 16'(over[region]);
      for (int region = 0; region < 3; region++) count.over[region] = floating_over[region];
      floating_chosen = place;
      sweep_floating = 1'b0;
      records_since_sweep = 0;
      sweep_due = 1'b0;
      return 1'b1;
    endfunction

    function int floating_columns();
      return floating_codes.size();
    endfunction

  endclass

endpackage
