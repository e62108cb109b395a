`timescale 1ns/1ps

module cdc_inject_bit #(
  parameter bit ASSERT_AT_ONCE = 1'b0
) (
  input  logic source,
  output logic delayed
);

  bit inject;
  real due;
  int unsigned ticket;
  int unsigned cancelled;

  initial begin
    inject = cdc_inject_pkg::enabled();
    due = 0.0;
    ticket = 0;
    cancelled = 0;
    delayed = source;
  end

  always @(source) begin
    automatic logic value = source;
    automatic real delay;
    automatic int unsigned own_ticket;

    ticket++;
    own_ticket = ticket;

    // an asynchronous assertion meets no clock edge, so only its release is delayed
    if (!inject || (ASSERT_AT_ONCE && value == 1'b0)) begin
      cancelled = ticket;
      due = $realtime;
      delayed = value;
    end else begin
      delay = cdc_inject_pkg::random_delay();

      // keep the transitions of one bit in order
      if ($realtime + delay <= due) begin
        delay = due - $realtime + 0.001;
      end
      due = $realtime + delay;
      cdc_inject_pkg::delayed_transitions++;

      fork
        begin
          #(delay);
          if (own_ticket > cancelled) begin
            delayed = value;
          end
        end
      join_none
    end
  end

endmodule
