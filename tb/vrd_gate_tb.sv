// Clock gate testbench

`timescale 1ns / 1ps

package vrd_gate_watch_pkg;
  longint unsigned pulses [string];
endpackage

// Count the gated clock pulses of one clock gate cell
module vrd_gate_watch (
  input logic GCLK
);

  string path;

  initial begin
    path = $sformatf("%m");
    vrd_gate_watch_pkg::pulses[path] = 0;
  end

  always @(posedge GCLK) begin
    vrd_gate_watch_pkg::pulses[path] = vrd_gate_watch_pkg::pulses[path] + 1;
  end

endmodule

// Run the top-level testbench with a watch on every clock gate cell. The cell is the one that
// vrd_clock_gate wraps, so the watch finds the same gates in the RTL and in a flattened netlist.
module vrd_gate_tb;

  localparam int NUM_ENGINES = vrd_pkg::NUM_ENGINES;

  bind ICGx1_ASAP7_75t_R vrd_gate_watch u_gate_watch (.GCLK(GCLK));

  vrd_tb u_bench ();

  // Gates that every idle unit must close
  function automatic void expected_gates(ref string names [$]);
    string gates [$];
    string references [$];
    string dropped;
    names.delete();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      names.push_back($sformatf("g_engine[%0d].u_engine.u_clock_gate", e));
      names.push_back($sformatf("g_engine[%0d].u_engine.u_traceback.u_survivor.u_clock_gate", e));
    end
    for (int b = 0; b < 4; b++) names.push_back($sformatf("u_sym_store.g_bank[%0d].u_bank.u_clock_gate", b));
    for (int c = 0; c < 5; c++) names.push_back($sformatf("u_rs.u_syndrome.g_bank[%0d].u_bank_gate", c));
    names.push_back("u_dec_store.u_macro.u_clock_gate");
    names.push_back("u_mask_store.u_macro.u_clock_gate");
    names.push_back("u_rs.u_clock_gate");
    names.push_back("u_pin_builder.u_clock_gate");
    names.push_back("u_pass_ctrl.u_clock_gate");
    names.push_back("u_mbist.u_clock_gate");
    names.push_back("u_sym_in.u_clock_gate");
    names.push_back("u_out.u_clock_gate");
    bank_gates(gates, references);
    foreach (gates[i]) names.push_back(gates[i]);

    // Leave the name of +census_drop off the list
    if ($value$plusargs("census_drop=%s", dropped)) begin
      foreach (names[i]) begin
        if (names[i] == dropped) begin
          names.delete(i);
          break;
        end
      end
    end
  endfunction

  // Gates of single register banks, each with the gates that it must pulse less often than
  function automatic void bank_gates(ref string gates [$], ref string references [$]);
    string engine_gates [11] = '{"u_segment_gate", "u_step_limit_gate", "u_sym_buffer_gate", "u_mask_buffer_gate",
                                "u_traceback.g_pointer[0].u_pointer_gate", "u_traceback.g_pointer[1].u_pointer_gate",
                                "u_traceback.u_search_min4_gate", "u_traceback.u_search_min16_gate",
                                "u_traceback.u_job_state_gate", "u_traceback.u_word_quarters_gate",
                                "u_traceback.u_dec_data_gate"};
    gates.delete();
    references.delete();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      foreach (engine_gates[g]) begin
        gates.push_back($sformatf("g_engine[%0d].u_engine.%s", e, engine_gates[g]));
        references.push_back($sformatf("g_engine[%0d].u_engine.u_clock_gate", e));
      end
    end
    gates.push_back("u_pass_ctrl.u_launch_gate");
    references.push_back("u_pass_ctrl.u_clock_gate");
    gates.push_back("u_pass_ctrl.u_queue_gate");
    references.push_back("u_pass_ctrl.u_clock_gate");
    gates.push_back("u_sym_in.u_write_gate");
    references.push_back("u_sym_in.u_clock_gate");
    gates.push_back("u_sym_in.u_counter_gate");
    references.push_back("u_sym_in.u_clock_gate");

    // The stores' read data registers sit on the free core clock, and the macro wrappers' gates
    // clock only BIST, so these are held against the count of core clock cycles
    gates.push_back("u_mask_store.u_rd_data_gate");
    references.push_back("core_clk");
    gates.push_back("u_dec_store.u_rd_data_gate");
    references.push_back("core_clk");
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Sum the pulses since a snapshot of every watched gate whose path holds the text
  function automatic longint unsigned pulses_since(input string part, input longint unsigned opened [string]);
    longint unsigned total = 0;
    foreach (vrd_gate_watch_pkg::pulses[path]) begin
      if (contains(path, part)) total = total + vrd_gate_watch_pkg::pulses[path] - opened[path];
    end
    return total;
  endfunction

  // Check that the watch sits on every gate of the list, once
  initial begin : census
    string names [$];
    int found;
    #1;
    expected_gates(names);
    if (vrd_gate_watch_pkg::pulses.size() != names.size())
      u_bench.error($sformatf("clock gate watch found %0d gate cells, expected %0d",
                              vrd_gate_watch_pkg::pulses.size(), names.size()));
    foreach (names[i]) begin
      found = 0;
      foreach (vrd_gate_watch_pkg::pulses[path]) if (contains(path, names[i])) found = found + 1;
      if (found != 1) u_bench.error($sformatf("clock gate watch finds %s %0d times", names[i], found));
    end
    foreach (vrd_gate_watch_pkg::pulses[path]) begin
      found = 0;
      foreach (names[i]) if (contains(path, names[i])) found = found + 1;
      if (found == 0) u_bench.error($sformatf("clock gate watch found %s, which is on no list", path));
    end
    $display("[%0.1f ns] clock gate watch on %0d gate cells", $realtime, vrd_gate_watch_pkg::pulses.size());
  end

  // Every gate must stay closed while the bench holds the core idle
  int windows = 0;

  initial begin : idle_check
    longint unsigned opened [string];
    int pulsing;
    forever begin
      wait (u_bench.idle_window);
      opened = vrd_gate_watch_pkg::pulses;
      wait (!u_bench.idle_window);
      windows = windows + 1;
      pulsing = 0;
      foreach (vrd_gate_watch_pkg::pulses[path]) begin
        if (vrd_gate_watch_pkg::pulses[path] != opened[path]) begin
          pulsing = pulsing + 1;
          u_bench.error($sformatf("%s pulsed %0d times while the core was idle", path,
                                  vrd_gate_watch_pkg::pulses[path] - opened[path]));
        end
      end
      if (pulsing == 0) u_bench.progress($sformatf("idle window %0d: every gated clock stopped", windows));
    end
  end

  // Each sweep clocks the syndrome bank of a codeword once for each of its 64 windows, and never
  // the bank of a codeword beyond the frame's depth
  int sweeps = 0;

  initial begin : sweep_check
    longint unsigned opened [string];
    longint unsigned expected;
    longint unsigned counted;
    string bank;
    int wrong;
    forever begin
      wait (u_bench.sweep_window);
      opened = vrd_gate_watch_pkg::pulses;
      wait (!u_bench.sweep_window);
      sweeps = sweeps + 1;
      wrong = 0;
      for (int c = 0; c < 5; c++) begin
        bank = $sformatf("u_rs.u_syndrome.g_bank[%0d].u_bank_gate", c);
        expected = (c < u_bench.sweep_window_depth) ? 64 * u_bench.sweep_window_passes : 0;
        counted = 0;
        foreach (vrd_gate_watch_pkg::pulses[path]) begin
          if (contains(path, bank)) counted = vrd_gate_watch_pkg::pulses[path] - opened[path];
        end
        if (counted != expected) begin
          wrong = wrong + 1;
          u_bench.error($sformatf("syndrome bank %0d clocked %0d times over a frame of depth %0d and %0d passes, expected %0d",
                                  c, counted, u_bench.sweep_window_depth, u_bench.sweep_window_passes, expected));
        end
      end
      if (wrong == 0) u_bench.progress($sformatf("sweep window %0d: every syndrome bank clocked as its codewords need", sweeps));
    end
  end

  // Each bank gate must open during the sweep, in which the engines run, and pulse less often
  // than the gates it is held against
  initial begin : busy_check
    longint unsigned opened [string];
    string gates [$];
    string references [$];
    longint unsigned counted;
    longint unsigned reference;
    longint opened_cycle;
    int window = 0;
    int wrong;
    bank_gates(gates, references);
    forever begin
      wait (u_bench.sweep_window);
      opened = vrd_gate_watch_pkg::pulses;
      opened_cycle = u_bench.core_cycle;
      wait (!u_bench.sweep_window);
      window = window + 1;
      wrong = 0;
      foreach (gates[i]) begin
        counted = pulses_since(gates[i], opened);
        if (references[i] == "core_clk") reference = u_bench.core_cycle - opened_cycle;
        else reference = pulses_since(references[i], opened);
        if (counted == 0 || counted >= reference) begin
          wrong = wrong + 1;
          u_bench.error($sformatf("%s pulsed %0d times during the sweep and %s %0d, expected at least once and fewer",
                                  gates[i], counted, references[i], reference));
        end
        else begin
          u_bench.progress($sformatf("sweep window %0d: %s pulsed %0d times, %s %0d", window, gates[i], counted,
                                     references[i], reference));
        end
      end
      if (wrong == 0) u_bench.progress($sformatf("sweep window %0d: every bank gate opened, less often than the clock it gates", window));
    end
  end

  // A run that passes without opening both windows has checked nothing
  final begin
    if (!u_bench.bench_failed && (windows == 0 || sweeps == 0))
      $error("clock gate watch: the run opened no idle or no sweep window");
  end

endmodule
