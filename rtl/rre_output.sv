// ===========================================================================
// rre_output.sv : bit packing, output record writes and drain
// ===========================================================================

module rre_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        retry_start,
  input  logic        last_pass,
  input  logic [12:0] window_len,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic [2:0]  bit_reliability,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        written,
  output logic        drained
);

  // Three entries cover the two-cycle read latency at one word a cycle
  localparam int         DEPTH      = 3;
  localparam logic [1:0] LAST_ENTRY = 2'(DEPTH - 1);

  // -------------------------------------------------------------------------
  // Bit packing
  // -------------------------------------------------------------------------

  logic        take_bit;
  logic        last_bit;
  logic [12:0] bits_left;
  logic [2:0]  lane;
  logic        pack_clk;

  assign take_bit = bit_valid & last_pass;
  assign last_bit = (bits_left == 13'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_left <= 13'd0;
      lane      <= 3'd0;
    end else if (retry_start) begin
      bits_left <= window_len;
      lane      <= 3'd0;
    end else if (take_bit) begin
      bits_left <= bits_left - 13'd1;
      lane      <= lane + 3'd1;
    end
  end

  rre_clock_gate u_gate_pack (
    .clk       (clk),
    .enable    (take_bit),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  // Nibbles above the new bit clear, which pads the last word with zeros
  logic [7:0] above;

  assign above = 8'hFE << lane;

  for (genvar index = 0; index < 8; index++) begin : g_nibble
    logic [3:0] nibble;

    always_ff @(posedge pack_clk or negedge rst_n) begin
      if (!rst_n) begin
        nibble <= 4'd0;
      end else if (lane == index) begin
        nibble <= {bit_reliability, bit_value};
      end else if (above[index]) begin
        nibble <= 4'd0;
      end
    end

    assign write_data[4*index +: 4] = nibble;
  end

  // -------------------------------------------------------------------------
  // Record writes
  // -------------------------------------------------------------------------

  logic       final_write;
  logic [9:0] write_count;

  assign write_address = write_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      final_write  <= 1'b0;
      written      <= 1'b0;
      write_count  <= 10'd0;
    end else begin
      write_enable <= take_bit & (lane == 3'd7 | last_bit);
      final_write  <= take_bit & last_bit;
      written      <= write_enable & final_write;
      if (retry_start) begin
        write_count <= 10'd0;
      end else if (write_enable) begin
        write_count <= write_count + 10'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Drain reads
  // -------------------------------------------------------------------------

  // Reads are issued from registered state alone and leave room for every
  // word in flight, so out_ready never reaches the SRAM pins
  logic [9:0] read_count;
  logic [8:0] final_word;
  logic       read_pending;
  logic       pending_last;
  logic [1:0] fill;

  assign read_address = read_count[8:0];
  assign read_enable  = ~write_enable
                      & (read_count != write_count)
                      & ({1'b0, fill} + {2'b00, read_pending} < 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count   <= 10'd0;
      final_word   <= 9'd0;
      read_pending <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      read_pending <= read_enable;
      pending_last <= read_enable & (read_count[8:0] == final_word);
      if (retry_start) begin
        read_count <= 10'd0;
        final_word <= 9'((window_len - 13'd1) >> 3);
      end else if (read_enable) begin
        read_count <= read_count + 10'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Word buffer
  // -------------------------------------------------------------------------

  // DOUT goes straight into the buffer entries, because the read leaves
  // too little of the cycle for a mux
  logic [DEPTH-1:0][31:0] entry_data;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_clk;
  logic [1:0]             fill_index;
  logic [1:0]             drain_index;
  logic                   pop;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [31:0] word;
    logic        last;

    rre_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_pending && fill_index == index),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
        last <= 1'b0;
      end else begin
        word <= read_data;
        last <= pending_last;
      end
    end

    assign entry_data[index] = word;
    assign entry_last[index] = last;
  end

  assign pop = (fill != 2'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill        <= 2'd0;
      fill_index  <= 2'd0;
      drain_index <= 2'd0;
    end else begin
      fill <= fill + {1'b0, read_pending} - {1'b0, pop};
      if (read_pending) begin
        fill_index <= (fill_index == LAST_ENTRY) ? 2'd0 : fill_index + 2'd1;
      end
      if (pop) begin
        drain_index <= (drain_index == LAST_ENTRY) ? 2'd0 : drain_index + 2'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stream register
  // -------------------------------------------------------------------------

  logic out_clk;
  logic accept_last;

  rre_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 32'd0;
      out_last <= 1'b0;
    end else begin
      out_data <= (drain_index == 2'd2) ? entry_data[2] : (drain_index == 2'd1) ? entry_data[1] : entry_data[0];
      out_last <= (drain_index == 2'd2) ? entry_last[2] : (drain_index == 2'd1) ? entry_last[1] : entry_last[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Drained
  // -------------------------------------------------------------------------

  // drained rises in the cycle of the last transfer, so that seq_busy falls
  // in the next cycle
  logic drained_held;

  assign accept_last = out_valid & out_ready & out_last;
  assign drained     = drained_held | accept_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_held <= 1'b0;
    end else if (retry_start) begin
      drained_held <= 1'b0;
    end else if (accept_last) begin
      drained_held <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(read_pending && fill == 2'(DEPTH) && !pop));

endmodule
