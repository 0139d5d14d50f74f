// Memory test sequence

module syg_mbist_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_start,
  input  logic        buffer_empty,
  input  logic        banks_idle,
  output logic        accept_hold,
  output logic        bist_start,
  output logic        buffer_reset,
  input  logic [3:0]  bank_done,
  input  logic [19:0] bank_fail,
  input  logic        rf_done,
  input  logic [5:0]  rf_fail,
  output logic        mbist_done,
  output logic        mbist_busy,
  output logic [25:0] mbist_fail,
  output logic        stat_draining,
  output logic        stat_bist_busy,
  output logic        bist_running
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic        start_sync;
  logic        start_previous;
  logic        start_edge;
  logic [1:0]  state;
  logic [3:0]  settle_count;
  logic        settled;
  logic        buffer_empty_q;
  logic        banks_idle_q;
  logic [4:0]  done_q;
  logic [25:0] fail_q;
  logic [4:0]  seen_low;
  logic        all_done;
  logic        start_pending;

  // Take the start from the test clock
  syg_sync u_start_sync (
    .clk     (clk),
    .async_in(tap_start),
    .sync_out(start_sync)
  );

  // Let the previous value follow the level also in reset, so that a start held across a core
  // reset is not taken as a new one.
  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  assign start_edge = start_sync && !start_previous;

  // Register the far inputs. The results need no reset of their own, because every source is
  // reset for longer than these take to follow it.
  always_ff @(posedge clk) begin
    buffer_empty_q <= buffer_empty;
    banks_idle_q <= banks_idle;
    done_q <= {bank_done, rf_done};
    fail_q <= {bank_fail, rf_fail};
  end

  // Count a done only after it has been seen low since the start, because the far controllers
  // clear theirs a few cycles after bist_start. Register the result, so that the test ends one
  // cycle later instead of fanning the decode out to the fail flops in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_done <= 1'b0;
    end else begin
      all_done <= (state == RUN) && (seen_low == 5'h1F) && (done_q == 5'h1F);
    end
  end
  assign settled = (settle_count == 4'd8);

  // Step through drain, test and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= 4'd0;
      seen_low <= 5'd0;
      start_pending <= 1'b0;
      accept_hold <= 1'b0;
      bist_start <= 1'b0;
      buffer_reset <= 1'b0;
      mbist_done <= 1'b0;
      mbist_busy <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      buffer_reset <= 1'b0;
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end
      case (state)
        IDLE: begin
          if (start_edge) begin
            state <= DRAIN;
            settle_count <= 4'd0;
            accept_hold <= 1'b1;
            mbist_done <= 1'b0;
            mbist_busy <= 1'b1;
          end
        end
        DRAIN: begin
          if (settled && buffer_empty_q && banks_idle_q) begin
            state <= RUN;
            seen_low <= 5'd0;
            bist_start <= 1'b1;
          end
        end
        RUN: begin
          seen_low <= seen_low | ~done_q;
          if (all_done) begin
            state <= FINISH;
            settle_count <= 4'd0;
            buffer_reset <= 1'b1;
          end
        end
        default: begin
          // Keep a start that comes during the clear after a test, and begin it once the clear is over
          if (start_edge || start_pending) begin
            mbist_done <= 1'b0;
            mbist_busy <= 1'b1;
          end else begin
            mbist_done <= 1'b1;
            mbist_busy <= 1'b0;
          end
          if (start_edge) begin
            start_pending <= 1'b1;
          end
          if (settled && banks_idle_q) begin
            start_pending <= 1'b0;
            settle_count <= 4'd0;
            if (start_edge || start_pending) begin
              state <= DRAIN;
            end else begin
              state <= IDLE;
              accept_hold <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Keep the fail bits of the last test through a core reset, which clears done alone. The TAP reads
  // them while its synchronized done is high, up to two tck edges after the reset.
  always_ff @(posedge clk) begin
    if (rst_n && (state == RUN) && all_done) begin
      mbist_fail <= fail_q;
    end
  end

  // Report the phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_draining <= 1'b0;
      stat_bist_busy <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      stat_draining <= (state == DRAIN);
      stat_bist_busy <= (state == DRAIN) || (state == RUN) || start_pending;
      bist_running <= (state == RUN);
    end
  end

endmodule
