// Output queue. We hold beats in eleven gated entries behind the registered
// output stage, twelve in all, which covers the twelve credits of the
// tracker. A beat that meets an empty queue goes straight into a free output
// register, and each beat taken by the decoder returns its credit one cycle
// later.
module out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        comb_valid,
  input  logic        comb_frame_start,
  input  logic [39:0] comb_data,
  input  logic        dec_ready,
  output logic        dec_valid,
  output logic        dec_frame_start,
  output logic [39:0] dec_data,
  output logic        credit_return
);

  localparam int DEPTH = 11;

  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [3:0] count;
  logic       queue_empty;
  logic       output_free;
  logic       bypass;
  logic       push;
  logic       pop;

  assign queue_empty = (count == 4'd0);
  assign output_free = ~dec_valid | dec_ready;
  assign bypass      = comb_valid & queue_empty & output_free;
  assign push        = comb_valid & ~bypass;
  assign pop         = output_free & ~queue_empty;

  // Entries. The incoming beat is written at the write index whether or not
  // it bypasses, so the entry clocks do not wait for dec_ready; the index
  // only moves on a push.
  logic [DEPTH-1:0][40:0] entry;

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic        entry_clk;
    logic [40:0] entry_word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (comb_valid & (write_index == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {comb_frame_start, comb_data};
    end

    assign entry[k] = entry_word;
  end

  // Indexes, count and output word move only when a beat arrives or leaves
  logic move_clk;

  clock_gate u_move_gate (
    .clk         (clk),
    .enable      (comb_valid | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      count       <= 4'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (pop) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Output register and credit return
  logic [40:0] head;

  always_comb begin
    head = 41'd0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_index == 4'(k)) begin
        head = entry[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid     <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (output_free) begin
        dec_valid <= ~queue_empty | comb_valid;
      end
      credit_return <= dec_valid & dec_ready;
    end
  end

  always_ff @(posedge move_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_frame_start <= 1'b0;
      dec_data        <= 40'd0;
    end else if (output_free) begin
      if (!queue_empty) begin
        {dec_frame_start, dec_data} <= head;
      end else begin
        {dec_frame_start, dec_data} <= {comb_frame_start, comb_data};
      end
    end
  end

endmodule
