// Test access port

module syg_tap #(
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic [25:0] mbist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE = {4'h1, 16'h5359, MANUFACTURER, 1'b1};

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic        select_idcode;
  logic        select_mbist;
  logic        done_sync;
  logic        busy_sync;
  logic [25:0] fail_qualified;
  logic        start_wait;
  logic        done_seen;
  logic        busy_seen;
  logic        shift_out;

  // Follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture, shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  assign select_idcode = (ir == IR_IDCODE);
  assign select_mbist = (ir == IR_MBIST);

  // Take BIST status from the core clock
  syg_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk     (tck),
    .async_in({mbist_busy, mbist_done}),
    .sync_out({busy_sync, done_sync})
  );

  // Hide the last test's done from a start until the synchronized done has fallen, so that no capture
  // depends on how fast the core answers the start
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_wait <= 1'b0;
    end else if ((state == UPDATE_DR) && select_mbist && dr_shift[0]) begin
      start_wait <= 1'b1;
    end else if (!done_sync) begin
      start_wait <= 1'b0;
    end
  end

  // Read busy only without done, since the two cross on separate flops and can arrive an edge apart
  assign done_seen = done_sync && !start_wait;
  assign busy_seen = busy_sync && !done_sync;

  // Read the fail bits only while done is seen. They are loaded before done rises and hold through a
  // core reset until the next test ends, and a start hides them until done has fallen.
  assign fail_qualified = done_seen ? mbist_fail : 26'd0;

  // Share one shift register among the data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE;
      end else if (select_mbist) begin
        dr_shift <= {4'd0, fail_qualified, busy_seen, done_seen};
      end else begin
        dr_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_mbist) begin
        dr_shift <= {4'd0, tdi, dr_shift[27:1]};
      end else begin
        dr_shift <= {31'd0, tdi};
      end
    end
  end

  // Pulse the start from the falling edge in Update-DR, as 1149.1 updates. The core then clears done
  // within half a tck period, before the first status flop samples it on the way to the next Capture-DR.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= (state == UPDATE_DR) && select_mbist && dr_shift[0];
    end
  end

  // Drive TDO on the falling edge
  assign shift_out = (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= ((state == SHIFT_IR) || (state == SHIFT_DR)) && shift_out;
    end
  end

endmodule
