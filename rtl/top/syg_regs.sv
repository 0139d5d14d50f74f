// Control and status registers

module syg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic [95:0]  cfg_toeplitz_key,
  output logic [63:0]  cfg_cookie_key0,
  output logic [63:0]  cfg_cookie_key1,
  output logic         cfg_toeplitz_loaded,
  output logic [1:0]   cfg_cookie_loaded,
  output logic         cfg_keys_ready,
  output logic [5:0]   cfg_epoch,
  output logic [7:0]   cfg_lifetime,
  output logic [7:0]   cfg_now,
  output logic [15:0]  cfg_sweep_period,
  output logic         cfg_enable,
  output logic         cfg_clear,
  input  logic         stat_ready,
  input  logic         stat_clearing,
  input  logic         stat_bist_busy,
  input  logic         stat_draining,
  input  logic         count_in,
  input  logic         count_out,
  input  logic         count_listed,
  input  logic         count_synack,
  input  logic         count_rst_valid,
  input  logic         count_rst_prev,
  input  logic         count_rst_invalid,
  input  logic         count_pass,
  input  logic [3:0]   count_evict,
  input  logic [19:0]  count_expire
);

  localparam logic [31:0] DESIGN_ID = 32'h5359_4702;
  localparam logic [31:0] AGE_PERIOD_RESET = 32'd1_060_000;
  localparam logic [7:0] LIFETIME_MAX = 8'd253;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_EPOCH = 6'h03;
  localparam logic [5:0] ADDR_LIFETIME = 6'h04;
  localparam logic [5:0] ADDR_AGE_PERIOD = 6'h05;
  localparam logic [5:0] ADDR_SWEEP_PERIOD = 6'h06;
  localparam logic [5:0] ADDR_AGE_NOW = 6'h07;
  localparam logic [5:0] ADDR_TOEPLITZ_KEY0 = 6'h08;
  localparam logic [5:0] ADDR_TOEPLITZ_KEY2 = 6'h0A;
  localparam logic [5:0] ADDR_COOKIE_KEY_LO = 6'h0B;
  localparam logic [5:0] ADDR_COOKIE_KEY_HI = 6'h0C;
  localparam logic [5:0] ADDR_COUNTER_FIRST = 6'h10;
  localparam int COUNTERS = 10;

  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic [1:0]  acknowledge_resp;

  logic        command_start;
  logic        command_valid;
  logic        command_write;
  logic [5:0]  command_address;
  logic [31:0] command_wdata;
  logic [31:0] command_mask;

  logic        write_valid;
  logic [5:0]  write_address;
  logic [31:0] write_wdata;
  logic [31:0] write_mask;

  logic        write_ctrl;
  logic        write_epoch;
  logic        write_lifetime;
  logic        write_age_period;
  logic        write_sweep_period;
  logic        write_toeplitz;
  logic        write_cookie_lo;
  logic        write_cookie_hi;
  logic        refuse;

  logic        merged_enable;
  logic [5:0]  merged_epoch;
  logic [7:0]  merged_lifetime;
  logic [31:0] merged_age_period;
  logic [15:0] merged_sweep_period;
  logic [31:0] merged_cookie_lo;
  logic [31:0] merged_cookie_hi;
  logic        epoch_in_sequence;

  logic [2:0]  toeplitz_written;
  logic [63:0] staging;
  logic [1:0]  staging_written;
  logic [31:0] age_period;
  logic [31:0] age_count;
  logic        age_tick;

  logic [3:0]  status_q;
  logic [7:0]  event_q;
  logic [3:0]  evict_q;
  logic [19:0] expire_q;
  logic [2:0]  evict_sum;
  logic [6:0]  expire_sum;
  logic [31:0] counter [COUNTERS];
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic [3:0]  counter_index;

  // Run the bus side on the AXI clock
  syg_regs_axi u_axi (
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .core_rst_n       (rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_wstrb    (request_wstrb),
    .acknowledge      (acknowledge),
    .acknowledge_rdata(acknowledge_rdata),
    .acknowledge_resp (acknowledge_resp)
  );

  // Take one request into the core. While the bus side is in reset, start no access and drop the
  // acknowledge. Its reset is read without a synchronizer because both clocks come from one source.
  assign command_start = request && !acknowledge && !command_valid && axi_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      command_valid <= command_start;
      if (command_valid) begin
        acknowledge <= 1'b1;
      end else if (!request || !axi_rst_n) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= 6'd0;
      command_wdata <= 32'd0;
      command_mask <= 32'd0;
    end else if (command_start) begin
      command_write <= request_write;
      command_address <= request_address;
      command_wdata <= request_wdata;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        command_mask[8*byte_index +: 8] <= {8{request_wstrb[byte_index]}};
      end
    end
  end

  // Register the write once more before it is decoded, so that the bus side and the
  // configuration flops can stand apart. Accesses are serialized, so no read sees the lag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= command_valid && command_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= command_address;
    write_wdata <= command_wdata;
    write_mask <= command_mask;
  end

  // Decode the write
  assign write_ctrl = write_valid && (write_address == ADDR_CTRL);
  assign write_epoch = write_valid && (write_address == ADDR_EPOCH);
  assign write_lifetime = write_valid && (write_address == ADDR_LIFETIME);
  assign write_age_period = write_valid && (write_address == ADDR_AGE_PERIOD);
  assign write_sweep_period = write_valid && (write_address == ADDR_SWEEP_PERIOD);
  assign write_cookie_lo = write_valid && (write_address == ADDR_COOKIE_KEY_LO);
  assign write_cookie_hi = write_valid && (write_address == ADDR_COOKIE_KEY_HI);
  assign write_toeplitz = write_valid && (write_address >= ADDR_TOEPLITZ_KEY0)
                          && (write_address <= ADDR_TOEPLITZ_KEY2) && !cfg_enable;
  assign refuse = command_write && (command_address >= ADDR_TOEPLITZ_KEY0)
                  && (command_address <= ADDR_TOEPLITZ_KEY2) && cfg_enable;

  // Merge the strobed bytes into the old value
  assign merged_enable = write_mask[0] ? write_wdata[0] : cfg_enable;
  assign merged_epoch = write_mask[0] ? write_wdata[5:0] : cfg_epoch;
  assign merged_lifetime = write_mask[0] ? write_wdata[7:0] : cfg_lifetime;
  assign merged_age_period = (age_period & ~write_mask) | (write_wdata & write_mask);
  assign merged_sweep_period = (cfg_sweep_period & ~write_mask[15:0]) | (write_wdata[15:0] & write_mask[15:0]);
  assign merged_cookie_lo = (staging[31:0] & ~write_mask) | (write_wdata & write_mask);
  assign merged_cookie_hi = (staging[63:32] & ~write_mask) | (write_wdata & write_mask);

  // Set the enable and request the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_clear <= write_ctrl && merged_enable && !cfg_enable;
      if (write_ctrl) begin
        cfg_enable <= merged_enable;
      end
    end
  end

  // Write the Toeplitz key only while disabled, one enable for each byte, so that the old key
  // stays out of the write path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_toeplitz_key <= 96'd0;
      toeplitz_written <= 3'd0;
    end else if (write_toeplitz) begin
      for (int word = 0; word < 3; word++) begin
        if (write_address == ADDR_TOEPLITZ_KEY0 + 6'(word)) begin
          toeplitz_written[word] <= 1'b1;
          for (int byte_index = 0; byte_index < 4; byte_index++) begin
            if (write_mask[8 * byte_index]) begin
              cfg_toeplitz_key[64 - 32 * word + 8 * byte_index +: 8] <= write_wdata[8 * byte_index +: 8];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_toeplitz_loaded <= 1'b0;
    end else begin
      cfg_toeplitz_loaded <= (toeplitz_written == 3'b111);
    end
  end

  // Stage the next cookie key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= 64'd0;
      staging_written <= 2'd0;
    end else if (write_epoch) begin
      staging_written <= 2'd0;
    end else if (write_cookie_lo) begin
      staging[31:0] <= merged_cookie_lo;
      staging_written[0] <= 1'b1;
    end else if (write_cookie_hi) begin
      staging[63:32] <= merged_cookie_hi;
      staging_written[1] <= 1'b1;
    end
  end

  // Commit the staged key with the epoch. A jump that is neither a step of one nor a rewrite also
  // unloads the other slot, because no cookie was issued under the epoch just before the new one.
  assign epoch_in_sequence = (merged_epoch == cfg_epoch + 6'd1) || (merged_epoch == cfg_epoch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_epoch <= 6'd0;
      cfg_cookie_key0 <= 64'd0;
      cfg_cookie_key1 <= 64'd0;
      cfg_cookie_loaded <= 2'b00;
    end else if (write_epoch) begin
      cfg_epoch <= merged_epoch;
      if (merged_epoch[0]) begin
        cfg_cookie_key1 <= staging;
        cfg_cookie_loaded[1] <= (staging_written == 2'b11);
        if (!epoch_in_sequence) begin
          cfg_cookie_loaded[0] <= 1'b0;
        end
      end else begin
        cfg_cookie_key0 <= staging;
        cfg_cookie_loaded[0] <= (staging_written == 2'b11);
        if (!epoch_in_sequence) begin
          cfg_cookie_loaded[1] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_keys_ready <= 1'b0;
    end else begin
      cfg_keys_ready <= cfg_toeplitz_loaded && cfg_cookie_loaded[cfg_epoch[0]];
    end
  end

  // Store the lifetime and sweep period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_lifetime <= 8'd200;
      cfg_sweep_period <= 16'd64;
    end else begin
      if (write_lifetime) begin
        cfg_lifetime <= (merged_lifetime > LIFETIME_MAX) ? LIFETIME_MAX : merged_lifetime;
      end
      if (write_sweep_period) begin
        cfg_sweep_period <= (merged_sweep_period == 16'd0) ? 16'd1 : merged_sweep_period;
      end
    end
  end

  // Advance the age time, 1 to 255 and never 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_period <= AGE_PERIOD_RESET;
      age_count <= AGE_PERIOD_RESET;
      age_tick <= 1'b0;
    end else begin
      age_tick <= 1'b0;
      if (write_age_period) begin
        age_period <= merged_age_period;
        age_count <= merged_age_period;
      end else if (age_count == 32'd1) begin
        age_count <= age_period;
        age_tick <= 1'b1;
      end else if (age_count != 32'd0) begin
        age_count <= age_count - 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_now <= 8'd1;
    end else if (age_tick) begin
      cfg_now <= (cfg_now == 8'd255) ? 8'd1 : cfg_now + 8'd1;
    end
  end

  // Register the event inputs, then add them up. The entry flops need no reset because their
  // sources are reset for longer than they take to fill.
  always_ff @(posedge clk) begin
    status_q <= {stat_draining, stat_bist_busy, stat_clearing, stat_ready};
    event_q <= {count_rst_prev, count_pass, count_rst_invalid, count_rst_valid, count_synack, count_listed, count_out, count_in};
    evict_q <= count_evict;
    expire_q <= count_expire;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_sum <= 3'd0;
      expire_sum <= 7'd0;
    end else begin
      evict_sum <= {2'd0, evict_q[0]} + {2'd0, evict_q[1]} + {2'd0, evict_q[2]} + {2'd0, evict_q[3]};
      expire_sum <= {2'd0, expire_q[4:0]} + {2'd0, expire_q[9:5]} + {2'd0, expire_q[14:10]} + {2'd0, expire_q[19:15]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= 32'd0;
      end
    end else begin
      for (int index = 0; index < 7; index++) begin
        counter[index] <= counter[index] + {31'd0, event_q[index]};
      end
      counter[7] <= counter[7] + {29'd0, evict_sum};
      counter[8] <= counter[8] + {25'd0, expire_sum};
      counter[9] <= counter[9] + {31'd0, event_q[7]};
    end
  end

  // Select the read data
  assign status_word = {25'd0, status_q[3], cfg_cookie_loaded, cfg_toeplitz_loaded, status_q[2:0]};
  assign counter_index = command_address[3:0];

  always_comb begin
    case (command_address)
      ADDR_ID:           read_word = DESIGN_ID;
      ADDR_CTRL:         read_word = {31'd0, cfg_enable};
      ADDR_STATUS:       read_word = status_word;
      ADDR_EPOCH:        read_word = {26'd0, cfg_epoch};
      ADDR_LIFETIME:     read_word = {24'd0, cfg_lifetime};
      ADDR_AGE_PERIOD:   read_word = age_period;
      ADDR_SWEEP_PERIOD: read_word = {16'd0, cfg_sweep_period};
      ADDR_AGE_NOW:      read_word = {24'd0, cfg_now};
      default: begin
        if ((command_address[5:4] == ADDR_COUNTER_FIRST[5:4]) && (counter_index < 4'(COUNTERS))) begin
          read_word = counter[counter_index];
        end else begin
          read_word = 32'd0;
        end
      end
    endcase
  end

  // Answer the bus side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_rdata <= 32'd0;
      acknowledge_resp <= 2'b00;
    end else if (command_valid) begin
      acknowledge_rdata <= command_write ? 32'd0 : read_word;
      acknowledge_resp <= refuse ? 2'b10 : 2'b00;
    end
  end

endmodule
