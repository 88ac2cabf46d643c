// Clock gate activity testbench

package gating_probes;

  int delay_gates;
  int delay_edges [5];
  int macros;
  int macro_edges;
  int macro_idle_edges;
  string macro_idle_name;

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// Edges of a tracker's release delay gate
module gating_delay_probe (input wire GCLK);

  int channel = -1;

  // Find the tracker by the gate's instance name, which the RTL and a flattened netlist share
  initial begin
    for (int index = 0; index < 5; index++) begin
      if (gating_probes::contains($sformatf("%m"), $sformatf("g_tracker[%0d].u_tracker.u_delay_gate", index))) begin
        channel = index;
        gating_probes::delay_gates++;
      end
    end
  end

  always @(posedge GCLK) begin
    if (channel >= 0) begin
      gating_probes::delay_edges[channel]++;
    end
  end

endmodule

// Edges of an SRAM macro clock
module gating_macro_probe (input wire clk, input wire ce_in);

  initial begin
    gating_probes::macros++;
  end

  always @(posedge clk) begin
    gating_probes::macro_edges++;
    if (ce_in !== 1'b1) begin
      gating_probes::macro_idle_edges++;
      gating_probes::macro_idle_name = $sformatf("%m");
    end
  end

endmodule

module gladstone_icu_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 5;
  localparam int MACROS = 10;
  localparam int L_SMP = 6;
  localparam int DELAY_STAGES = 6;

  gladstone_icu_tb u_bench ();

  // Inputs of the last cycles: bit k is the cycle k before the latest edge
  logic [1:0]  reset_history = '0;
  logic [31:0] start_history [CHANNELS];

  bit armed;
  bit counted;
  int delay_seen [CHANNELS];
  int delay_total;
  int idle_seen;
  int idle_in_reset;
  int edge_cycle;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      start_history[channel] = '0;
    end
  end

  function automatic void stop(string message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  // Record reset and symbol starts
  always @(posedge u_bench.clk) begin
    reset_history <= {reset_history[0], !u_bench.rst_n};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      start_history[channel] <= {start_history[channel][30:0],
                                 u_bench.s_smp_tvalid && u_bench.s_smp_tuser[3] && u_bench.s_smp_tuser[2:0] == 3'(channel)};
    end
  end

  // Judge the gated edges of the last clock edge. rst_q_n is low in the cycle after rst_n is.
  always @(negedge u_bench.clk) begin
    edge_cycle = u_bench.cycle - 1;
    if (!counted) begin
      counted = 1'b1;
      $display("gladstone_icu_gating_tb: %0d of %0d tracker delay gates and %0d of %0d macro clocks found",
               gating_probes::delay_gates, CHANNELS, gating_probes::macros, MACROS);
      if (gating_probes::delay_gates != CHANNELS || gating_probes::macros != MACROS) begin
        stop("gating: not every gate under test was found by name");
      end
    end
    if (reset_history[1]) begin
      armed = 1'b1;
    end

    // Delay gates open only for a release pulse in the delay line. Bypassed symbol starts widen the
    // window too, which only makes the check looser.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (gating_probes::delay_edges[channel] != delay_seen[channel]) begin
        delay_seen[channel] = gating_probes::delay_edges[channel];
        delay_total++;
        if (armed && !reset_history[1] && start_history[channel][L_SMP + DELAY_STAGES:L_SMP + 1] == '0) begin
          stop($sformatf("gating: cycle %0d tracker %0d delay gate clocked with no release pulse in its delay line",
                         edge_cycle, channel));
        end
      end
    end

    // Macro clocks run only in access cycles
    if (gating_probes::macro_idle_edges != idle_seen) begin
      idle_seen = gating_probes::macro_idle_edges;
      if (armed && !reset_history[1]) begin
        stop($sformatf("gating: cycle %0d macro clock rose with ce_in low outside reset (%s)",
                       edge_cycle, gating_probes::macro_idle_name));
      end
      if (reset_history[1]) begin
        idle_in_reset++;
      end
    end
  end

  final begin
    $display("gladstone_icu_gating_tb: %0d delay gate edges, %0d macro clock edges, %0d cycles with an idle macro edge in reset",
             delay_total, gating_probes::macro_edges, idle_in_reset);
  end

endmodule

// Bind the probes to the kit's gate cell and the SRAM model, because the flat netlist of the mutant
// runs keeps only the instance names of cells and macros
bind ICGx1_ASAP7_75t_L gating_delay_probe delay_probe (.GCLK(GCLK));
bind fakeram_256x128 gating_macro_probe macro_probe (.clk(clk), .ce_in(ce_in));
