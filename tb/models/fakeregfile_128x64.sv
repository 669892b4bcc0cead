// Two-port simulation model of fakeregfile_128x64, pins as in its LEF and Liberty
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

// Reads and read-write collisions of all instances, for the testbench. They are kept
// in a package because the instance names differ between the RTL and the netlists.
package fakeregfile_128x64_pkg;
  int unsigned reads = 0;
  bit [127:0]  words_read = '0;
  int unsigned collisions = 0;
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_value;

  // Read side record
  int unsigned read_count = 0;
  time         read_time = 0;
  logic [6:0]  read_word = '0;

  // Write side record
  bit          write_done = 1'b0;
  time         write_time = 0;
  logic [6:0]  write_word = '0;
  bit          spoiled = 1'b0;
  int unsigned spoiled_read = 0;
  int unsigned counted_read = 0;

  // Either clock can be evaluated first at a shared edge. A read that finds the
  // write already recorded returns X itself, and a write that finds the read
  // already done marks that read as spoiled, so the read data has one driver.
  // The simulator may interleave the two blocks so that both sides find the
  // collision, and counted_read keeps it to one count.
  assign rdata_out = (spoiled && spoiled_read == read_count) ? 'x : read_value;

  // Write port
  // The memory takes the write as a nonblocking update, so a read at the same
  // edge never sees the new word.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_done = 1'b1;
      write_time = $time;
      write_word = waddr_in;
      if (read_count != 0 && read_time == $time && read_word == waddr_in) begin
        spoiled = 1'b1;
        spoiled_read = read_count;
        if (counted_read != read_count) begin
          counted_read = read_count;
          fakeregfile_128x64_pkg::collisions++;
        end
      end
    end else if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in))
        for (int i = 0; i < 128; i++) memory[i] <= 'x;
      else
        memory[waddr_in] <= 'x;
    end
  end

  // Read port, output held between reads
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_count = read_count + 1;
      read_time = $time;
      read_word = raddr_in;
      fakeregfile_128x64_pkg::reads++;
      fakeregfile_128x64_pkg::words_read[raddr_in] = 1'b1;
      if (write_done && write_time == $time && write_word == raddr_in) begin
        read_value <= 'x;
        if (counted_read != read_count) begin
          counted_read = read_count;
          fakeregfile_128x64_pkg::collisions++;
        end
      end else begin
        read_value <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      read_value <= 'x;
    end
  end

endmodule
