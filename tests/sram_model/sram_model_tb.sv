// Test of the two-port SRAM simulation model
module sram_model_tb;

  logic        clk;
  logic        ren = 1'b0;
  logic [6:0]  raddr = '0;
  logic [63:0] rdata [3];
  logic        clk_late;
  logic        wen = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '1;
  int          errors = 0;
  int unsigned reads_seen = 0;
  int unsigned collisions_seen = 0;

  // Three copies: both ports on one clock, and each port in turn clocked later
  // within the same time step, so that either port can be the first to see an edge
  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata[0]),
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

  fakeregfile_128x64 u_macro_write_late (
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata[1]),
    .wclk     (clk_late),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

  fakeregfile_128x64 u_macro_read_late (
    .rclk     (clk_late),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata[2]),
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;
  always @(clk) clk_late <= clk;

  task automatic idle();
    ren = 1'b0;
    wen = 1'b0;
  endtask

  task automatic write_word(input logic [6:0] address, input logic [63:0] data,
                            input logic [63:0] mask = '1);
    wen = 1'b1;
    waddr = address;
    wdata = data;
    wmask = mask;
  endtask

  task automatic read_word(input logic [6:0] address);
    ren = 1'b1;
    raddr = address;
  endtask

  task automatic expect_data(input string what, input logic [63:0] expected);
    for (int i = 0; i < 3; i++)
      if (rdata[i] !== expected) begin
        $display("FAIL %s, copy %0d: read %h, expected %h", what, i, rdata[i], expected);
        errors++;
      end
  endtask

  // A colliding read returns X, which a two-state simulator turns into some other value
  task automatic expect_spoiled(input string what, input logic [63:0] old_data,
                                input logic [63:0] new_data);
    for (int i = 0; i < 3; i++)
      if (rdata[i] === old_data || rdata[i] === new_data) begin
        $display("FAIL %s, copy %0d: read %h, expected X, old word %h, new word %h",
                 what, i, rdata[i], old_data, new_data);
        errors++;
      end
  endtask

  // Package counts of the three copies since the last call
  task automatic expect_counts(input string what, input int reads, input int collisions,
                               input bit [127:0] words);
    int read_delta = int'(fakeregfile_128x64_pkg::reads - reads_seen);
    int collision_delta = int'(fakeregfile_128x64_pkg::collisions - collisions_seen);
    if (read_delta != reads || collision_delta != collisions
        || fakeregfile_128x64_pkg::words_read != words) begin
      $display("FAIL %s: %0d reads of words %h and %0d collisions counted, expected %0d of %h and %0d",
               what, read_delta, fakeregfile_128x64_pkg::words_read, collision_delta, reads, words,
               collisions);
      errors++;
    end
    reads_seen = fakeregfile_128x64_pkg::reads;
    collisions_seen = fakeregfile_128x64_pkg::collisions;
    fakeregfile_128x64_pkg::words_read = '0;
  endtask

  initial begin
    // Fill words 0 to 7
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      write_word(7'(i), 64'h0123_4567_89ab_cdef ^ {8{8'(i)}});
    end
    @(negedge clk);
    idle();

    // Plain reads
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      read_word(7'(i));
      @(negedge clk);
      idle();
      expect_data($sformatf("read of word %0d", i), 64'h0123_4567_89ab_cdef ^ {8{8'(i)}});
    end
    expect_counts("fill and plain reads", 24, 0, 128'hFF);

    // Output holds while the read port is idle, and while writes go on
    @(negedge clk);
    write_word(7'd2, 64'h5555_0000_ffff_1234);
    @(negedge clk);
    idle();
    @(negedge clk);
    expect_data("hold while idle", 64'h0123_4567_89ab_cdef ^ {8{8'd7}});

    // Masked write changes only the masked bits, and clears as well as sets
    @(negedge clk);
    write_word(7'd3, 64'hffff_ffff_ffff_ffff);
    @(negedge clk);
    write_word(7'd3, 64'h0000_0000_1234_5678, 64'h0000_ffff_ffff_0000);
    @(negedge clk);
    read_word(7'd3);
    wen = 1'b0;
    @(negedge clk);
    idle();
    expect_data("masked write", 64'hffff_0000_1234_ffff);

    // A write with the enable low changes nothing
    @(negedge clk);
    write_word(7'd4, 64'hdead_beef_dead_beef);
    wen = 1'b0;
    @(negedge clk);
    read_word(7'd4);
    @(negedge clk);
    idle();
    expect_data("write disabled", 64'h0123_4567_89ab_cdef ^ {8{8'd4}});

    // Read of one word while another is written at the same edge
    @(negedge clk);
    read_word(7'd5);
    write_word(7'd6, 64'h6666_6666_6666_6666);
    @(negedge clk);
    idle();
    expect_data("read beside a write", 64'h0123_4567_89ab_cdef ^ {8{8'd5}});
    @(negedge clk);
    read_word(7'd6);
    @(negedge clk);
    idle();
    expect_data("word written beside a read", 64'h6666_6666_6666_6666);
    expect_counts("reads beside a write", 12, 0, 128'h78);

    // Read and write of one word at the same edge
    @(negedge clk);
    read_word(7'd1);
    write_word(7'd1, 64'h1111_2222_3333_4444);
    @(negedge clk);
    idle();
    expect_spoiled("collision", 64'h0123_4567_89ab_cdef ^ {8{8'd1}}, 64'h1111_2222_3333_4444);
    expect_counts("collision", 3, 3, 128'h2);
    @(negedge clk);
    expect_spoiled("collision held", 64'h0123_4567_89ab_cdef ^ {8{8'd1}},
                   64'h1111_2222_3333_4444);
    read_word(7'd1);
    @(negedge clk);
    idle();
    expect_data("word after a collision", 64'h1111_2222_3333_4444);

    // Back-to-back write and read of one word
    @(negedge clk);
    write_word(7'd7, 64'h7777_0000_7777_0000);
    @(negedge clk);
    idle();
    read_word(7'd7);
    @(negedge clk);
    idle();
    expect_data("read after write", 64'h7777_0000_7777_0000);

    if (errors != 0) $fatal(1, "SRAM MODEL FAIL (%0d errors)", errors);
    $display("SRAM MODEL PASS");
    $finish;
  end

  initial begin
    #10000;
    $fatal(1, "SRAM MODEL FAIL (watchdog)");
  end

endmodule
