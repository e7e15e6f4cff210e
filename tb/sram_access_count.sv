// SRAM access counts of a run: reads and writes per macro, printed at the end
module sram_access_count (
  input logic clk,
  input logic enable,
  input logic write
);

  longint unsigned reads;
  longint unsigned writes;
  longint unsigned cycles;

  initial begin
    reads  = 0;
    writes = 0;
    cycles = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1 && write === 1'b1) begin
      writes <= writes + 1;
    end else if (enable === 1'b1) begin
      reads <= reads + 1;
    end
  end

  final begin
    $display("sram access %m: %0d reads, %0d writes in %0d cycles", reads, writes, cycles);
  end

endmodule

bind sram_1024x32 sram_access_count u_access_count (
  .clk    (clk),
  .enable (enable),
  .write  (write)
);
