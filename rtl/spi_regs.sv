module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic [1:0]  carrier_enable,
  output logic        adapt_enable,
  output logic        replay_enable,
  output logic [3:0]  antenna_enable,
  output logic        agc_enable,
  output logic        capture_restart,
  output logic [3:0]  mu_shift,
  output logic [3:0]  carrier_kp_shift,
  output logic [3:0]  carrier_ki_shift,
  output logic [3:0]  timing_kp_shift,
  output logic [3:0]  timing_ki_shift,
  output logic [7:0]  lock_level,
  output logic [7:0]  outage_level,
  output logic [7:0]  agc_level,
  output logic [3:0]  agc_if_shift,
  output logic [3:0]  agc_rf_shift,

  input  logic [1:0]  lock,
  input  logic [1:0]  outage,
  input  logic [1:0]  replay_active,
  input  logic        capture_running,
  input  logic        restart_busy,

  input  logic [1:0]  lock_gained,
  input  logic [1:0]  lock_lost,
  input  logic [1:0]  symbols_lost_event,
  input  logic        symbol_overflow,
  input  logic        sample_overflow,

  input  logic [15:0] lost_a,
  input  logic [15:0] lost_b,
  input  logic [15:0] sent_a,
  input  logic [15:0] sent_b,
  output logic [1:0]  lost_clear,

  output logic        irq
);

  localparam logic [6:0] ADDR_CHIP_ID      = 7'h00;
  localparam logic [6:0] ADDR_CTRL         = 7'h01;
  localparam logic [6:0] ADDR_CAPTURE      = 7'h02;
  localparam logic [6:0] ADDR_STATUS       = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS   = 7'h04;
  localparam logic [6:0] ADDR_IRQ_ENABLE   = 7'h05;
  localparam logic [6:0] ADDR_ADAPT_MU     = 7'h06;
  localparam logic [6:0] ADDR_CARRIER_GAIN = 7'h07;
  localparam logic [6:0] ADDR_TIMING_GAIN  = 7'h08;
  localparam logic [6:0] ADDR_LOCK_LEVEL   = 7'h09;
  localparam logic [6:0] ADDR_AGC_LEVEL    = 7'h0A;
  localparam logic [6:0] ADDR_AGC_GAIN     = 7'h0B;
  localparam logic [6:0] ADDR_LOST_A       = 7'h0C;
  localparam logic [6:0] ADDR_LOST_B       = 7'h0D;
  localparam logic [6:0] ADDR_SENT_A       = 7'h0E;
  localparam logic [6:0] ADDR_SENT_B       = 7'h0F;

  localparam logic [15:0] CHIP_ID = 16'hCD01;

  // pin synchronizers
  logic [2:0] spi_pins;
  logic       sclk_sync;
  logic       cs_n_sync;
  logic       mosi_sync;

  synchronizer #(
    .WIDTH (3)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, ~spi_cs_n, spi_mosi}),
    .q     (spi_pins)
  );

  assign sclk_sync = spi_pins[2];
  assign cs_n_sync = ~spi_pins[1];
  assign mosi_sync = spi_pins[0];

  // edge detection
  logic sclk_last;
  logic cs_n_last;
  logic sclk_rise;
  logic sclk_fall;
  logic frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      cs_n_last <= 1'b1;
    end else begin
      sclk_last <= sclk_sync;
      cs_n_last <= cs_n_sync;
    end
  end

  assign sclk_rise = sclk_sync && !sclk_last && !cs_n_sync;
  assign sclk_fall = !sclk_sync && sclk_last && !cs_n_sync;
  assign frame_end = cs_n_sync && !cs_n_last;

  // frame shifter
  logic        frame_clk;
  logic        frame_enable;
  logic [4:0]  bit_count;
  logic [22:0] shift_in;
  logic        read_flag;
  logic [6:0]  address;
  logic        read_load;
  logic        read_phase;
  logic [15:0] read_shift;
  logic [15:0] read_value;
  logic        bit_taken;
  logic        write_strobe;
  logic [15:0] write_data;

  assign bit_taken = sclk_rise && (bit_count != 5'd24);
  assign frame_enable = sclk_rise || sclk_fall || frame_end || read_load;

  clock_gate u_cg_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (test_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 5'd0;
      shift_in <= 23'd0;
      read_load <= 1'b0;
      read_phase <= 1'b0;
      read_shift <= 16'd0;
      spi_miso <= 1'b0;
    end else if (frame_end) begin
      bit_count <= 5'd0;
      read_load <= 1'b0;
      read_phase <= 1'b0;
      spi_miso <= 1'b0;
    end else begin
      if (bit_taken) begin
        bit_count <= bit_count + 5'd1;
        shift_in <= {shift_in[21:0], mosi_sync};
      end

      read_load <= bit_taken && (bit_count == 5'd7) && shift_in[6];

      if (read_load) begin
        read_shift <= read_value;
        read_phase <= 1'b1;
      end else if (sclk_fall && read_phase) begin
        read_shift <= {read_shift[14:0], 1'b0};
      end

      if (sclk_fall) begin
        spi_miso <= read_phase && (bit_count != 5'd24) && read_shift[15];
      end
    end
  end

  assign read_flag = shift_in[22];
  assign address = shift_in[6:0];
  assign write_strobe = bit_taken && (bit_count == 5'd23) && !read_flag;
  assign write_data = {shift_in[14:0], mosi_sync};

  // write decode, address taken from the frame in flight
  logic [6:0] write_address;
  logic       write_ctrl;
  logic       write_capture;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_adapt_mu;
  logic       write_carrier_gain;
  logic       write_timing_gain;
  logic       write_lock_level;
  logic       write_agc_level;
  logic       write_agc_gain;
  logic       write_lost_a;
  logic       write_lost_b;

  assign write_address = shift_in[21:15];
  assign write_ctrl = write_strobe && (write_address == ADDR_CTRL);
  assign write_capture = write_strobe && (write_address == ADDR_CAPTURE);
  assign write_irq_status = write_strobe && (write_address == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_strobe && (write_address == ADDR_IRQ_ENABLE);
  assign write_adapt_mu = write_strobe && (write_address == ADDR_ADAPT_MU);
  assign write_carrier_gain = write_strobe && (write_address == ADDR_CARRIER_GAIN);
  assign write_timing_gain = write_strobe && (write_address == ADDR_TIMING_GAIN);
  assign write_lock_level = write_strobe && (write_address == ADDR_LOCK_LEVEL);
  assign write_agc_level = write_strobe && (write_address == ADDR_AGC_LEVEL);
  assign write_agc_gain = write_strobe && (write_address == ADDR_AGC_GAIN);
  assign write_lost_a = write_strobe && (write_address == ADDR_LOST_A);
  assign write_lost_b = write_strobe && (write_address == ADDR_LOST_B);

  // configuration registers
  logic       config_clk;
  logic [8:0] ctrl_reg;
  logic [7:0] irq_enable;
  logic [3:0] mu_reg;
  logic [7:0] carrier_gain_reg;
  logic [7:0] timing_gain_reg;
  logic [15:0] lock_level_reg;
  logic [7:0] agc_level_reg;
  logic [7:0] agc_gain_reg;

  clock_gate u_cg_config (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (test_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_reg <= 9'h000;
      irq_enable <= 8'h00;
      mu_reg <= 4'h6;
      carrier_gain_reg <= 8'h64;
      timing_gain_reg <= 8'h85;
      lock_level_reg <= 16'h2010;
      agc_level_reg <= 8'h40;
      agc_gain_reg <= 8'h35;
    end else begin
      if (write_ctrl) begin
        ctrl_reg <= write_data[8:0];
      end
      if (write_irq_enable) begin
        irq_enable <= write_data[7:0];
      end
      if (write_adapt_mu) begin
        mu_reg <= write_data[3:0];
      end
      if (write_carrier_gain) begin
        carrier_gain_reg <= write_data[7:0];
      end
      if (write_timing_gain) begin
        timing_gain_reg <= write_data[7:0];
      end
      if (write_lock_level) begin
        lock_level_reg <= write_data;
      end
      if (write_agc_level) begin
        agc_level_reg <= write_data[7:0];
      end
      if (write_agc_gain) begin
        agc_gain_reg <= write_data[7:0];
      end
    end
  end

  assign carrier_enable = ctrl_reg[1:0];
  assign adapt_enable = ctrl_reg[2];
  assign replay_enable = ctrl_reg[3];
  assign antenna_enable = ctrl_reg[7:4];
  assign agc_enable = ctrl_reg[8];
  assign mu_shift = mu_reg;
  assign carrier_kp_shift = carrier_gain_reg[3:0];
  assign carrier_ki_shift = carrier_gain_reg[7:4];
  assign timing_kp_shift = timing_gain_reg[3:0];
  assign timing_ki_shift = timing_gain_reg[7:4];
  assign lock_level = lock_level_reg[7:0];
  assign outage_level = lock_level_reg[15:8];
  assign agc_level = agc_level_reg;
  assign agc_if_shift = agc_gain_reg[3:0];
  assign agc_rf_shift = agc_gain_reg[7:4];

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_restart <= 1'b0;
      lost_clear <= 2'b00;
    end else begin
      capture_restart <= write_capture && write_data[0] && !restart_busy;
      lost_clear <= {write_lost_b, write_lost_a};
    end
  end

  // interrupt status, an event in the cycle of its clear keeps the bit set
  logic       irq_clk;
  logic [7:0] irq_events;
  logic [7:0] irq_status;
  logic [7:0] irq_status_next;
  logic [7:0] irq_enable_next;
  logic       irq_update;

  assign irq_events = {sample_overflow, symbol_overflow, symbols_lost_event, lock_lost, lock_gained};
  assign irq_status_next = (irq_status & ~({8{write_irq_status}} & write_data[7:0])) | irq_events;
  assign irq_enable_next = write_irq_enable ? write_data[7:0] : irq_enable;
  assign irq_update = (|irq_events) || write_irq_status || write_irq_enable;

  clock_gate u_cg_irq (
    .clk         (clk),
    .enable      (irq_update),
    .test_enable (test_en),
    .gated_clk   (irq_clk)
  );

  always_ff @(posedge irq_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 8'h00;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // read multiplexer
  always_comb begin
    read_value = 16'h0000;
    case (address)
      ADDR_CHIP_ID:      read_value = CHIP_ID;
      ADDR_CTRL:         read_value = {7'd0, ctrl_reg};
      ADDR_CAPTURE:      read_value = {15'd0, restart_busy};
      ADDR_STATUS:       read_value = {9'd0, capture_running, replay_active, outage, lock};
      ADDR_IRQ_STATUS:   read_value = {8'd0, irq_status};
      ADDR_IRQ_ENABLE:   read_value = {8'd0, irq_enable};
      ADDR_ADAPT_MU:     read_value = {12'd0, mu_reg};
      ADDR_CARRIER_GAIN: read_value = {8'd0, carrier_gain_reg};
      ADDR_TIMING_GAIN:  read_value = {8'd0, timing_gain_reg};
      ADDR_LOCK_LEVEL:   read_value = lock_level_reg;
      ADDR_AGC_LEVEL:    read_value = {8'd0, agc_level_reg};
      ADDR_AGC_GAIN:     read_value = {8'd0, agc_gain_reg};
      ADDR_LOST_A:       read_value = lost_a;
      ADDR_LOST_B:       read_value = lost_b;
      ADDR_SENT_A:       read_value = sent_a;
      ADDR_SENT_B:       read_value = sent_b;
      default:           read_value = 16'h0000;
    endcase
  end

endmodule
