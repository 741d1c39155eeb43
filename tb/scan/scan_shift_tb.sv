// ==========================================================================
// scan_shift_tb.sv : shifts random patterns through every scan chain
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam int  CHECKED_BITS = 256;
  localparam real PERIOD = 50.0;

  logic              core_clk = 1'b0;
  logic              fabric_clk = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] drive [2];
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int length   [CHAINS];
  int clock_of [CHAINS];
  int cycles;
  bit shifting = 1'b0;
  int done = 0;
  bit sent [];
  bit seen [];

  // ------------------------------------------------------------------------
  // Clocks and design
  // ------------------------------------------------------------------------

  // Both clocks shift at 20 MHz, and the fabric clock is offset so that the
  // two domains never share an edge.
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD * 0.3);
    forever #(PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = drive[clock_of[chain]][chain];
    end
  end

  `SCAN_DESIGN dut (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
`ifdef SCAN_FABRIC
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (reset_n),
`endif
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  // Each clock samples and drives its own chains on its falling edge, so
  // the bit driven at sample m leaves the chain at sample m + length.
  task automatic shift(input int clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (clock == 0) begin
        @(negedge core_clk);
      end else begin
        @(negedge fabric_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of[chain] == clock) begin
          bit value;
          value = 1'($urandom);
          seen[chain * cycles + cycle] = scan_out[chain];
          sent[chain * cycles + cycle] = value;
          drive[clock][chain] = value;
        end
      end
    end
    done++;
  endtask

  initial begin
    wait (shifting);
    shift(0);
  end

  initial begin
    wait (shifting);
    shift(1);
  end

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------

  // The delay at which the output repeats the input, or -1
  function automatic int delay_of(input int chain, input bit inverted);
    int base;
    int found;
    base = chain * cycles;
    found = -1;
    for (int delay = 1; delay + CHECKED_BITS <= cycles && found < 0; delay++) begin
      int wrong;
      wrong = 0;
      for (int sample = delay; sample < cycles && wrong == 0; sample++) begin
        if ((seen[base + sample] ^ inverted) != sent[base + sample - delay]) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    int failures;
    int longest;
    string clock_name;

    drive[0] = '0;
    drive[1] = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL scan shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%d", chain), clock_of[chain])) begin
        clock_of[chain] = 0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    // twice the longest chain, so that a chain of up to twice its expected
    // length is still measured
    cycles = 2 * longest + CHECKED_BITS;
    seen = new[CHAINS * cycles];
    sent = new[CHAINS * cycles];

    // reset pulse, then shift with the resets released
    #(PERIOD * 2.1);
    reset_n = 1'b1;
    #(PERIOD);
    shifting = 1'b1;
    wait (done == 2);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = 0;
      for (int sample = length[chain]; sample < cycles; sample++) begin
        if (seen[chain * cycles + sample] != sent[chain * cycles + sample - length[chain]]) begin
          wrong++;
        end
      end
      clock_name = clock_of[chain] ? "fabric_clk" : "core_clk";
      if (wrong == 0) begin
        $display("chain %0d %s length %0d: %0d bits arrived intact", chain, clock_name,
                 length[chain], cycles - length[chain]);
        continue;
      end
      failures++;
      found = delay_of(chain, 1'b0);
      if (found > 0) begin
        $display("FAIL chain %0d %s: expected length %0d, the pattern arrives after %0d cycles",
                 chain, clock_name, length[chain], found);
      end else if ((found = delay_of(chain, 1'b1)) > 0) begin
        $display("FAIL chain %0d %s: the pattern arrives inverted after %0d cycles",
                 chain, clock_name, found);
      end else begin
        $display("FAIL chain %0d %s: %0d of %0d bits wrong, no delay reproduces the pattern",
                 chain, clock_name, wrong, cycles - length[chain]);
      end
    end

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
