// Phase widths, rising edges and unknown values at one controller's output
`timescale 1ns/1fs
module pulse_monitor #(
  parameter real PERIOD = 1.0,
  parameter real TOLERANCE = 0.001
) (
  input clk_in,
  input clk_out,
  input checking
);
  integer rises = 0;
  integer short_phases = 0;
  integer unknown_values = 0;
  real last_edge = 0.0;
  real last_rise = 0.0;
  real previous_rise = 0.0;
  real last_high = 0.0;
  real previous_high = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real width;

  always @(clk_out) begin
    width = $realtime - last_edge;
    if (checking) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        unknown_values = unknown_values + 1;
        if (unknown_values <= 5)
          $display("%m: clk_out unknown at %0.3f ns", $realtime);
      end else begin
        if (width < PERIOD / 2.0 - TOLERANCE) begin
          short_phases = short_phases + 1;
          if (short_phases <= 5)
            $display("%m: %s phase of %0.3f ns ending at %0.3f ns", clk_out ? "low" : "high", width, $realtime);
        end
        if (clk_out) begin
          rises = rises + 1;
          previous_rise = last_rise;
          last_rise = $realtime;
          if (width < shortest_low)
            shortest_low = width;
        end else begin
          previous_high = last_high;
          last_high = width;
          if (width < shortest_high)
            shortest_high = width;
        end
      end
    end
    last_edge = $realtime;
  end

  // A stuck unknown value gives no edge, so sample it as well
  always @(negedge clk_in)
    if (checking && clk_out !== 1'b0 && clk_out !== 1'b1) begin
      unknown_values = unknown_values + 1;
      if (unknown_values <= 5)
        $display("%m: clk_out unknown at %0.3f ns", $realtime);
    end
endmodule
