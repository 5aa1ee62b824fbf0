`timescale 1ns/1ps

// Counts the edges of a free-running clock in a process that waits on every
// change of it, while a second process, woken by a delay after an edge of a
// slower clock, then waits on the first clock. Where the slower clock's period
// is not a multiple of the faster one's, that wake falls on an edge of the
// faster clock every few slow cycles. A simulator that follows the standard
// counts every edge; the count is checked against the number of edges that
// the clock generator made.
module edge_count_tb;

  real half_ns = 0.5;
  real slow_ns = 10.05;
  real run_ns = 100000.0;

  logic clk = 0;
  logic slow_clk = 0;
  int   toggles = 0;
  // edges are counted from a quarter period in, so that no simulator's event
  // at time 0 for a variable's initial value is counted
  bit   counting = 0;

  initial begin
    void'($value$plusargs("half_ns=%f", half_ns));
    forever begin
      #(half_ns);
      clk = ~clk;
      if (counting)
        toggles++;
    end
  end

  initial begin
    void'($value$plusargs("slow_ns=%f", slow_ns));
    #(3.3);
    forever #(slow_ns / 2.0) slow_clk = ~slow_clk;
  end

  // the process that sees every edge
  int rises = 0;
  int falls = 0;
  always @(clk) begin
    if (!counting)
      ;
    else if (clk)
      rises++;
    else
      falls++;
  end

  // the process woken by a delay, which then waits on the fast clock
  int wakes = 0;
  initial begin
    forever begin
      @(negedge slow_clk);
      #0.1;
      wakes++;
      @(negedge clk);
    end
  end

  // a gate latch as in the cell model, and the gated clock's edges
  logic enable = 0;
  logic enable_latched = 0;
  int   gated = 0;
  int   enabled_cycles = 0;
  logic [15:0] lfsr = 16'h1;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    enable <= lfsr[0];
  end
  always @(clk or enable) begin
    if (!clk)
      enable_latched <= enable;
  end
  wire gated_clk = clk & enable_latched;
  always @(posedge gated_clk)
    if (counting)
      gated++;

  // the enable as seen in each low phase, away from the edges
  logic enable_low = 0;
  always @(negedge clk) begin
    #(half_ns / 2.0);
    enable_low = enable;
  end
  always @(posedge clk)
    if (counting && enable_low)
      enabled_cycles++;

  initial begin
    void'($value$plusargs("run_ns=%f", run_ns));
    #(half_ns / 2.0);
    counting = 1;
    // stop between edges, so that no edge races the end
    #(run_ns);
    counting = 0;
    $display("edges: half period %0.4f ns, slow clock %0.3f ns, %0d toggles, %0d rises, %0d falls, %0d wakes, %0d enabled cycles, %0d gated edges",
             half_ns, slow_ns, toggles, rises, falls, wakes, enabled_cycles, gated);
    if (rises + falls == toggles && (gated == enabled_cycles || gated == enabled_cycles + 1 || gated + 1 == enabled_cycles))
      $display("EDGES PASS");
    else
      $display("EDGES FAIL: %0d of %0d clock edges missed, gated clock %0d against %0d enabled cycles",
               toggles - rises - falls, toggles, gated, enabled_cycles);
    $finish;
  end

endmodule
