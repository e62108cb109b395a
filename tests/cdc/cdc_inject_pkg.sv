`timescale 1ns/1ps

package cdc_inject_pkg;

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

  // core period of the run in ns (+core_period_ps, 6666 by default); every
  // injected delay is a fraction of it, whichever clock samples the bit
  real core_period_ns = 0.0;

  function automatic real core_period();
    int unsigned period_ps;
    if (core_period_ns == 0.0) begin
      period_ps = 6666;
      void'($value$plusargs("core_period_ps=%d", period_ps));
      core_period_ns = period_ps / 1000.0;
    end
    return core_period_ns;
  endfunction

  function automatic bit enabled();
    return !$test$plusargs("cdc_inject_off");
  endfunction

  function automatic real random_delay();
    real fraction;
    fraction = DELAY_MIN + (DELAY_MAX - DELAY_MIN) * ($urandom_range(0, 1_000_000) / 1_000_000.0);
    return fraction * core_period();
  endfunction

endpackage
