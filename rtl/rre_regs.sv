// ===========================================================================
// rre_regs.sv : configuration and status registers
// ===========================================================================

module rre_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               execute,
  input  logic               write,
  input  logic [6:0]         address,
  input  logic [15:0]        write_data,
  output logic [15:0]        read_data,
  input  logic               busy,
  input  logic               running,
  input  logic [3:0]         complete,
  input  logic               start_refused,
  input  logic               window_refused,
  input  logic               cap_refused,
  input  logic               cap_lost_first,
  output logic [2:0]         cancel_enable,
  output logic [3:0]         cancel_shift,
  output logic [3:0]         eq_shift,
  output logic [11:0]        eq_main,
  output logic [9:0]         t1,
  output logic [9:0]         t0_init,
  output logic [3:0]         target_shift,
  output logic [3:0]         rel_shift,
  output logic [11:0]        erase_threshold,
  output logic [3:0]         kp,
  output logic [3:0]         ki,
  output logic [15:0]        phase_init,
  input  logic [12*8-1:0]    cancel_coef,
  input  logic [7*12-1:0]    eq_coef,
  input  logic [9:0]         t0,
  input  logic signed [14:0] integral
);

  // -------------------------------------------------------------------------
  // Addresses and reset values
  // -------------------------------------------------------------------------

  localparam logic [6:0]  ID_ADDRESS          = 7'h00;
  localparam logic [6:0]  STATUS_ADDRESS      = 7'h01;
  localparam logic [6:0]  CANCEL_ADDRESS      = 7'h02;
  localparam logic [6:0]  EQUALIZER_ADDRESS   = 7'h03;
  localparam logic [6:0]  EQ_MAIN_ADDRESS     = 7'h04;
  localparam logic [6:0]  TARGET_ADDRESS      = 7'h05;
  localparam logic [6:0]  TARGET_INIT_ADDRESS = 7'h06;
  localparam logic [6:0]  DETECTOR_ADDRESS    = 7'h07;
  localparam logic [6:0]  ERASE_ADDRESS       = 7'h08;
  localparam logic [6:0]  TIMING_ADDRESS      = 7'h09;
  localparam logic [6:0]  PHASE_INIT_ADDRESS  = 7'h0A;
  localparam logic [6:0]  T0_ADDRESS          = 7'h27;
  localparam logic [6:0]  INTEGRAL_ADDRESS    = 7'h28;

  localparam logic [15:0] ID_VALUE            = 16'h5252;
  localparam logic [15:0] CANCEL_RESET        = 16'h00A7;
  localparam logic [15:0] EQUALIZER_RESET     = 16'h000C;
  localparam logic [15:0] EQ_MAIN_RESET       = 16'h0400;
  localparam logic [15:0] TARGET_RESET        = 16'h0040;
  localparam logic [15:0] TARGET_INIT_RESET   = 16'h0020;
  localparam logic [15:0] DETECTOR_RESET      = 16'h0048;
  localparam logic [15:0] ERASE_RESET         = 16'h0004;
  localparam logic [15:0] TIMING_RESET        = 16'h0021;
  localparam logic [15:0] PHASE_INIT_RESET    = 16'h0000;

  // -------------------------------------------------------------------------
  // Writes
  // -------------------------------------------------------------------------

  logic       config_select;
  logic       cfg_refused;
  logic [4:0] status_clear;
  logic [4:0] status_set;
  logic [4:0] sticky;

  assign config_select = (address >= CANCEL_ADDRESS) & (address <= PHASE_INIT_ADDRESS);
  assign cfg_refused   = execute & write & config_select & busy;
  assign status_clear  = (execute & write & address == STATUS_ADDRESS) ? write_data[4:0] : 5'd0;
  assign status_set    = {cap_lost_first, cap_refused, window_refused, start_refused, cfg_refused};

  // A flag that sets in the cycle of its clearing write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      sticky <= (sticky & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_enable   <= CANCEL_RESET[2:0];
      cancel_shift    <= CANCEL_RESET[7:4];
      eq_shift        <= EQUALIZER_RESET[3:0];
      eq_main         <= EQ_MAIN_RESET[11:0];
      t1              <= TARGET_RESET[9:0];
      t0_init         <= TARGET_INIT_RESET[9:0];
      target_shift    <= DETECTOR_RESET[3:0];
      rel_shift       <= DETECTOR_RESET[7:4];
      erase_threshold <= ERASE_RESET[11:0];
      kp              <= TIMING_RESET[3:0];
      ki              <= TIMING_RESET[7:4];
      phase_init      <= PHASE_INIT_RESET;
    end else if (execute && write && !busy) begin
      case (address)
        CANCEL_ADDRESS: begin
          cancel_enable <= write_data[2:0];
          cancel_shift  <= write_data[7:4];
        end
        EQUALIZER_ADDRESS: begin
          eq_shift <= write_data[3:0];
        end
        EQ_MAIN_ADDRESS: begin
          eq_main <= write_data[11:0];
        end
        TARGET_ADDRESS: begin
          t1 <= write_data[9:0];
        end
        TARGET_INIT_ADDRESS: begin
          t0_init <= write_data[9:0];
        end
        DETECTOR_ADDRESS: begin
          target_shift <= write_data[3:0];
          rel_shift    <= write_data[7:4];
        end
        ERASE_ADDRESS: begin
          erase_threshold <= write_data[11:0];
        end
        TIMING_ADDRESS: begin
          kp <= write_data[3:0];
          ki <= write_data[7:4];
        end
        PHASE_INIT_ADDRESS: begin
          phase_init <= write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Read mux
  // -------------------------------------------------------------------------

  logic                cancel_select;
  logic                equalizer_select;
  logic signed [7:0]   cancel_value;
  logic signed [11:0]  equalizer_value;
  logic [127:0]        cancel_padded;
  logic [95:0]         equalizer_padded;

  assign cancel_select    = (address[6:4] == 3'h1) & (address[3:2] != 2'd3);
  assign equalizer_select = (address[6:3] == 4'h4) & (address[2:0] != 3'd7);
  assign cancel_padded    = {32'd0, cancel_coef};
  assign equalizer_padded = {12'd0, eq_coef};
  assign cancel_value     = cancel_padded[8*address[3:0] +: 8];
  assign equalizer_value  = equalizer_padded[12*address[2:0] +: 12];

  always_comb begin
    read_data = 16'd0;
    case (address)
      ID_ADDRESS:          read_data = ID_VALUE;
      STATUS_ADDRESS:      read_data = {3'd0, running, complete, 3'd0, sticky};
      CANCEL_ADDRESS:      read_data = {8'd0, cancel_shift, 1'b0, cancel_enable};
      EQUALIZER_ADDRESS:   read_data = {12'd0, eq_shift};
      EQ_MAIN_ADDRESS:     read_data = {4'd0, eq_main};
      TARGET_ADDRESS:      read_data = {6'd0, t1};
      TARGET_INIT_ADDRESS: read_data = {6'd0, t0_init};
      DETECTOR_ADDRESS:    read_data = {8'd0, rel_shift, target_shift};
      ERASE_ADDRESS:       read_data = {4'd0, erase_threshold};
      TIMING_ADDRESS:      read_data = {8'd0, ki, kp};
      PHASE_INIT_ADDRESS:  read_data = phase_init;
      T0_ADDRESS:          read_data = 16'(signed'(t0));
      INTEGRAL_ADDRESS:    read_data = 16'(integral);
      default: begin
        if (cancel_select) begin
          read_data = 16'(cancel_value);
        end
        if (equalizer_select) begin
          read_data = 16'(equalizer_value);
        end
      end
    endcase
  end

endmodule
