// Output FIFO of finished gate words on the moment-output handshake.
module pru_out
  import pru_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_en,
  input  logic                 rot_valid,
  input  logic [TAG_WIDTH-1:0] rot_tag,
  input  logic [191:0]         finished_words,
  input  logic                 lost_valid,
  input  logic [9:0]           lost_count,
  output logic [191:0]         mo_data,
  output logic [8:0]           mo_gate,
  output logic                 mo_valid,
  input  logic                 mo_ready,
  output logic [15:0]          mo_drop
);

  localparam int WORD_WIDTH = 201;
  localparam int BUFFER_DEPTH = 3;   // behind the output register, four words in all
`ifdef PRU_GRADE_90
  localparam int BUFFER_ENTRIES = 4;  // one more than BUFFER_DEPTH, so that the write pointer names a free entry
`endif

  // SEND PIPELINE
  // The lanes capture the finished word at edge 2, and it enters the FIFO at edge 3.
  logic       send1_q;
  logic       send2_q;
  logic [8:0] gate1_q;
  logic [8:0] gate2_q;
  logic       push;
  logic [WORD_WIDTH-1:0] push_word;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      send1_q <= 1'b0;
      send2_q <= 1'b0;
    end else begin
      send1_q <= rot_valid && rot_tag[TAG_SEND];
      send2_q <= send1_q;
    end
  end

  always_ff @(posedge clk_core) begin
    gate1_q <= rot_tag[TAG_GATE_LSB +: 9];
    gate2_q <= gate1_q;
  end

  assign push = send2_q;
  assign push_word = {gate2_q, finished_words};

  // CONTROL
  // The port register is the FIFO's head, so mo_data leaves a flop and mo_ready only steers enables.
  logic       out_valid_q;
  logic [1:0] count_q;                // words in the buffer
  logic [1:0] read_pointer_q;
  logic [1:0] write_pointer_q;
  logic       pop;
  logic       out_free;
  logic       buffer_empty;
  logic       buffer_full;
  logic       out_load;
  logic       buffer_pop;
  logic       to_buffer;
  logic       drop;
  logic       buffer_write;

  assign pop = out_valid_q && mo_ready;
  assign out_free = !out_valid_q || pop;
  assign buffer_empty = count_q == 2'd0;
  assign buffer_full = count_q == 2'(BUFFER_DEPTH);
  assign out_load = out_free && (!buffer_empty || push);
  assign buffer_pop = out_free && !buffer_empty;
  assign to_buffer = push && !(out_free && buffer_empty);
  assign drop = to_buffer && buffer_full && !buffer_pop;
  assign buffer_write = to_buffer && !drop;

`ifdef PRU_GRADE_90
  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return pointer + 2'd1;
  endfunction
`else
  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return pointer == 2'(BUFFER_DEPTH - 1) ? 2'd0 : pointer + 2'd1;
  endfunction
`endif

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid_q <= 1'b0;
      count_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= !buffer_empty || push;
      end

      if (buffer_write && !buffer_pop) begin
        count_q <= count_q + 2'd1;
      end else if (buffer_pop && !buffer_write) begin
        count_q <= count_q - 2'd1;
      end

      if (buffer_pop) begin
        read_pointer_q <= next_pointer(read_pointer_q);
      end

      if (buffer_write) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
    end
  end

`ifdef PRU_GRADE_90
  // BUFFER
  // Every pushed word is written into the entry that the write pointer names, which is free whatever the count, and
  // the pointer moves only when the word is kept. The entries' clock gates then follow the push alone, and mo_ready
  // reaches no clock gate enable of the buffer.
  logic [WORD_WIDTH-1:0] buffer_word [BUFFER_ENTRIES];

  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : g_buffer
    logic gclk;
    logic [WORD_WIDTH-1:0] word_q;

    pru_clock_gate u_clock_gate (
      .clk     (clk_core),
      .enable  (push && write_pointer_q == 2'(entry)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= push_word;
    end

    assign buffer_word[entry] = word_q;
  end
`else
  // BUFFER
  logic [WORD_WIDTH-1:0] buffer_word [BUFFER_DEPTH];

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic gclk;
    logic [WORD_WIDTH-1:0] word_q;

    pru_clock_gate u_clock_gate (
      .clk     (clk_core),
      .enable  (buffer_write && write_pointer_q == 2'(entry)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= push_word;
    end

    assign buffer_word[entry] = word_q;
  end
`endif

  // OUTPUT REGISTER
  logic                  out_gclk;
  logic [WORD_WIDTH-1:0] out_word_d;
  logic [WORD_WIDTH-1:0] out_word_q;

  assign out_word_d = buffer_empty ? push_word : buffer_word[read_pointer_q];

  pru_clock_gate u_out_clock_gate (
    .clk     (clk_core),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_word_q <= out_word_d;
  end

  assign mo_data = out_word_q[191:0];
  assign mo_gate = out_word_q[200:192];
  assign mo_valid = out_valid_q;

  // DROP COUNT
  // A drop is registered before the add, so that mo_ready reaches no adder.
  logic        drop_q;
  logic [9:0]  lost_add;
  logic [15:0] drop_count_q;
  logic [16:0] drop_sum;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop;
    end
  end

`ifdef PRU_GRADE_90
  // The lost count of a dwell start is registered beside the adder too, so the count takes it one cycle later.
  logic [9:0] lost_add_q;

  assign lost_add = lost_valid ? lost_count : 10'd0;

  always_ff @(posedge clk_core) begin
    lost_add_q <= lost_add;
  end

  assign drop_sum = 17'(drop_count_q) + 17'(lost_add_q) + 17'(drop_q);
`else
  assign lost_add = lost_valid ? lost_count : 10'd0;
  assign drop_sum = 17'(drop_count_q) + 17'(lost_add) + 17'(drop_q);
`endif

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_count_q <= '0;
    end else begin
      drop_count_q <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  assign mo_drop = drop_count_q;

endmodule
