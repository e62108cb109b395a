`timescale 1ns/1ps

package cdc_inject_pkg;

  // every injected delay is a fraction of this, whichever clock samples the bit
  parameter real CORE_PERIOD = 6.666;
  parameter real DELAY_MIN = 0.1;
  parameter real DELAY_MAX = 0.9;

  longint unsigned delayed_transitions;
  longint unsigned late_samples;

  // latest rising edge of each clock, kept by the harness: 0 is core_clk,
  // 1 to 4 are rx_clk_0 to rx_clk_3, 5 stands for none of them
  localparam int CLOCKS = 6;
  localparam int NO_CLOCK = 5;
  real rise[NO_CLOCK];

  // input transitions of the synchronizers, by launching and sampling clock
  longint unsigned crossings[CLOCKS][CLOCKS];

  function automatic int clock_at(real now);
    for (int k = 0; k < NO_CLOCK; k++) begin
      if (rise[k] == now) begin
        return k;
      end
    end
    return NO_CLOCK;
  endfunction

  function automatic bit enabled();
    return !$test$plusargs("cdc_inject_off");
  endfunction

  function automatic real random_delay();
    real fraction;
    fraction = DELAY_MIN + (DELAY_MAX - DELAY_MIN) * ($urandom_range(0, 1_000_000) / 1_000_000.0);
    return fraction * CORE_PERIOD;
  endfunction

endpackage
