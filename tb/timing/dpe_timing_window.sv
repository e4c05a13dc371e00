`timescale 1ns / 1ps

module dpe_timing_window #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 128
) (
  input logic [WIDTH-1:0] signal
);

  realtime change_times [DEPTH] = '{default: -1.0e9};
  logic [WIDTH-1:0] change_values [DEPTH];
  logic [WIDTH-1:0] before_values [DEPTH];
  int newest = 0;
  logic [WIDTH-1:0] settled;
  logic [WIDTH-1:0] latest;

  // picks up a value that settled at time 0 before the block below was waiting
  initial #0.001 if (change_times[newest] < 0.0) latest = signal;

  // several changes in one time step count as one, and settled keeps the value before them
  always @(signal) begin
    if ($realtime != change_times[newest]) begin
      newest = (newest + 1) % DEPTH;
      change_times[newest] = $realtime;
      before_values[newest] = latest;
      settled = latest;
    end
    latest = signal;
    change_values[newest] = signal;
  end

  // a change in this time step may not have reached the block above yet, so latest is used rather than signal
  function automatic logic [WIDTH-1:0] value_before(realtime moment);
    return (change_times[newest] == moment) ? settled : latest;
  endfunction

  function automatic bit changed_within(realtime start, realtime stop);
    for (int age = 0; age < DEPTH; age++) begin
      realtime moment = change_times[(newest - age + DEPTH) % DEPTH];
      if (moment < start) return 0;
      if (moment < stop) return 1;
    end
    return 0;
  endfunction

  function automatic string describe(realtime start, realtime stop);
    int first = -1;
    int last = -1;
    int count = 0;
    for (int age = 0; age < DEPTH; age++) begin
      int slot = (newest - age + DEPTH) % DEPTH;
      if (change_times[slot] < start) break;
      if (change_times[slot] < stop) begin
        if (last < 0) last = slot;
        first = slot;
        count++;
      end
    end
    if (first < 0) return "did not change";
    return $sformatf("changed in %0d time steps from %.3f to %.3f ns, inside its window %.3f to %.3f ns, from %h to %h",
                     count, change_times[first], change_times[last], start, stop,
                     before_values[first], change_values[last]);
  endfunction

endmodule
