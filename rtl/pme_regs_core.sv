module pme_regs_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        hold_resync,
  input  logic [5:0]  hold_command,
  input  logic        hold_mask_access,
  input  logic        hold_mask_write,
  input  logic [8:0]  hold_mask_address,
  input  logic [31:0] hold_mask_data,
  input  logic        hold_mask_en,
  input  logic [7:0]  hold_weight,
  input  logic [7:0]  hold_decay,
  input  logic [7:0]  hold_threshold,
  input  logic [15:0] hold_sweep_records,
  input  logic [23:0] hold_min_records,
  input  logic [23:0] hold_ratio,
  input  logic [23:0] hold_load_records,
  input  logic [23:0] hold_load_hits,
  output logic        acknowledge,

  output logic        core_ready,
  output logic [5:0]  core_status,
  output logic [23:0] snapshot_records,
  output logic [71:0] snapshot_wf_hits,
  output logic [95:0] snapshot_pix_hits,
  output logic [47:0] snapshot_over,
  output logic [31:0] mask_read_hold,

  output logic        cfg_mask_en,
  output logic [7:0]  cfg_weight,
  output logic [7:0]  cfg_decay,
  output logic [7:0]  cfg_threshold,
  output logic [15:0] cfg_sweep_records,
  output logic [23:0] cfg_min_records,
  output logic [23:0] cfg_ratio,
  output logic [23:0] cfg_load_records,
  output logic [23:0] cfg_load_hits,
  output logic        cmd_sweep,
  output logic        cmd_frame,
  output logic        cmd_clear_image,
  output logic        cmd_clear_flags,
  output logic        cmd_clear_counters,
  output logic        cmd_load_counters,
  output logic        mask_req,
  output logic        mask_write,
  output logic [8:0]  mask_addr,
  output logic [31:0] mask_wdata,
  input  logic        mask_done,
  input  logic [31:0] mask_rdata,
  input  logic [23:0] cnt_records,
  input  logic [71:0] cnt_wf_hits,
  input  logic [95:0] cnt_pix_hits,
  input  logic [47:0] cnt_over,
  input  logic        clear_busy,
  input  logic        sweep_busy,
  input  logic        frame_busy,
  input  logic [2:0]  fail_flags
);

  typedef enum logic [1:0] {
    IDLE,
    SNAPSHOT,
    MASK,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       armed;
  logic       start;
  logic       execute;
  logic       same_request;

  pme_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // request edge
  // armed is set whenever the synchronized request is low, also while a
  // request executes, to avoid missing a request raised in that time
  assign start = state == IDLE && request_sync && armed;
  assign execute = start && (hold_resync || core_ready);
  assign same_request = request_sync && !armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // request sequence
  // the configuration and the command pulses are registered at one edge, and
  // the snapshot is sampled at the next, so that a record end lies wholly
  // before or wholly after the request: one that ends in the SNAPSHOT cycle
  // sees the new configuration and is missing from the snapshot, one that
  // ended earlier sees the old configuration and is in the snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
      mask_req <= 1'b0;
      mask_write <= 1'b0;
      mask_addr <= '0;
      mask_wdata <= '0;
      {cmd_load_counters, cmd_clear_counters, cmd_clear_flags, cmd_clear_image, cmd_frame, cmd_sweep} <= '0;
      cfg_mask_en <= 1'b0;
      cfg_weight <= 8'h10;
      cfg_decay <= 8'he0;
      cfg_threshold <= 8'h40;
      cfg_sweep_records <= '0;
      cfg_min_records <= 24'd1;
      cfg_ratio <= '0;
      cfg_load_records <= '0;
      cfg_load_hits <= '0;
    end else begin
      mask_req <= 1'b0;
      {cmd_load_counters, cmd_clear_counters, cmd_clear_flags, cmd_clear_image, cmd_frame, cmd_sweep} <= '0;

      case (state)
        IDLE: begin
          if (execute) begin
            cfg_mask_en <= hold_mask_en;
            cfg_weight <= hold_weight;
            cfg_decay <= hold_decay;
            cfg_threshold <= hold_threshold;
            cfg_sweep_records <= hold_sweep_records;
            cfg_min_records <= hold_min_records;
            cfg_ratio <= hold_ratio;
            cfg_load_records <= hold_load_records;
            cfg_load_hits <= hold_load_hits;
            if (hold_resync) begin
              core_ready <= 1'b1;
            end else begin
              {cmd_load_counters, cmd_clear_counters, cmd_clear_flags, cmd_clear_image, cmd_frame, cmd_sweep} <= hold_command;
            end
            state <= SNAPSHOT;
          end
        end

        // a request withdrawn by a fabric reset still runs to its end but gets
        // no acknowledge, because the fabric may have raised a new request;
        // the fabric's hold-off after its reset keeps the holding registers
        // unchanged past this cycle, where the mask access is read from them
        SNAPSHOT: begin
          if (hold_mask_access) begin
            mask_req <= 1'b1;
            mask_write <= hold_mask_write;
            mask_addr <= hold_mask_address;
            mask_wdata <= hold_mask_data;
            state <= MASK;
          end else begin
            acknowledge <= same_request;
            state <= same_request ? ACKNOWLEDGE : IDLE;
          end
        end

        MASK: begin
          if (mask_done) begin
            acknowledge <= same_request;
            state <= same_request ? ACKNOWLEDGE : IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // counter snapshot
  // the counters are sampled at the edge where the datapath takes the
  // command pulses, which makes CLEAR_COUNTERS return the counts it clears
  always_ff @(posedge clk) begin
    if (state == SNAPSHOT) begin
      snapshot_records <= cnt_records;
      snapshot_wf_hits <= cnt_wf_hits;
      snapshot_pix_hits <= cnt_pix_hits;
      snapshot_over <= cnt_over;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MASK && mask_done) begin
      mask_read_hold <= mask_rdata;
    end
  end

  // status to the fabric
  // each bit is registered here to give the fabric synchronizer a single
  // flop, whatever logic drives the status in the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_status <= '0;
    end else begin
      core_status <= {fail_flags, frame_busy, sweep_busy, clear_busy};
    end
  end

endmodule
