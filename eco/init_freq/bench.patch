--- a/model/exact.py
+++ b/model/exact.py
@@ -633,6 +633,13 @@
     path.write_text("".join(f"{value:08x}\n" for value in lines))
 
 
+def init_freq_steps():
+    """tests/cases/init_freq.hex for test=init_freq: for INIT_FREQ 0x00 to 0xFF in turn, the initial
+    timing step (state field 10, Q0.16) that the state store loads from a slot that was never saved."""
+    steps = [(pair_model.initial_words(DEFAULTS["init_main"], value)[2] >> 32) & 0xFFFF for value in range(256)]
+    (ROOT / "tests" / "cases" / "init_freq.hex").write_text("".join(f"{step:04x}\n" for step in steps))
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--period", type=int, action="append", choices=PERIODS, help="core clock period in ps")
@@ -642,6 +649,7 @@
         use_period(period)
         for name in args.runs:
             generate(name, RUNS[name])
+    init_freq_steps()
 
 
 if __name__ == "__main__":
--- a/model/pair_model.py
+++ b/model/pair_model.py
@@ -102,9 +102,10 @@
 
 
 def initial_words(init_main, init_freq):
-    """The three restore words of the initial values, as rch_state_store builds them."""
+    """The three restore words of the initial values, as rch_state_store builds them. From release 1.1
+    (ECO init_freq) the step saturates at 0xFFFF where 0xFAE1 + 16 x INIT_FREQ carries out (0x52 to 0x7F)."""
     centre = (OWN_TAPS - 1) // 2
-    frequency = (FREQ_CENTRE + 16 * (init_freq - 256 if init_freq & 0x80 else init_freq)) & 0xFFFF
+    frequency = min(FREQ_CENTRE + 16 * (init_freq - 256 if init_freq & 0x80 else init_freq), 0xFFFF)
     words = [0, 0, 0]
     words[centre // 4] |= ((init_main & 0xFF) << 6) << (16 * (centre % 4))
     words[2] |= frequency << 32
--- a/tb/rch_tb.sv
+++ b/tb/rch_tb.sv
@@ -983,6 +983,195 @@
     ring_write(group, INIT_MAIN, 8'h00);
   endtask
 
+  // initial timing step against the model's, tests/cases/init_freq.hex. no port shows the step, so
+  // tb/rch_tb_step_peek.sv reports each track's step register, and without it the run fails. acquisition
+  // is judged only for starts within 0.5% of the bit rate (0xF0 to 0x10 here); other values are loaded
+  // and then restarted, since a loop that slips can deliver frame pairs of wrong words
+  localparam int INIT_FREQ_TRIES = 48;
+  localparam int INIT_FREQ_HOLD = 300;
+  localparam int INIT_FREQ_MARGIN = 1500;
+  int init_freq_judged [GROUPS][4] = '{'{'h00, 'hff, 'h10, 'hf0}, '{'h00, 'hff, 'hf0, 'h08},
+                                       '{'h08, 'hf8, 'h10, 'h04}, '{'hf8, 'h10, 'hf4, 'h0c}};
+  int init_freq_loaded_only [GROUPS][2] = '{'{'h51, 'h52}, '{'h52, 'h51}, '{'h7f, 'h80}, '{'h80, 'h7f}};
+  int init_freq_sweep [16] = '{'h01, 'h20, 'h3f, 'h40, 'h50, 'h53, 'h60, 'h70, 'h7e, 'h81, 'h90, 'ha0,
+                               'hc0, 'hd8, 'he0, 'hfe};
+  logic [15:0] init_freq_model [256];
+  logic [23:0] init_freq_step [GROUPS][2];
+  int init_freq_loads [GROUPS][2] = '{default: '{default: 0}};
+  bit init_freq_cleared [GROUPS][2] = '{default: '{default: 0}};
+  int init_freq_peeks = 0;
+  bit init_freq_got [GROUPS][MAX_FRAMES];
+  int init_freq_tries = 0;
+  int init_freq_value [INIT_FREQ_TRIES];
+  int init_freq_group [INIT_FREQ_TRIES];
+  string init_freq_how [INIT_FREQ_TRIES];
+  logic [23:0] init_freq_seen [INIT_FREQ_TRIES][2];
+  int init_freq_frame [INIT_FREQ_TRIES];
+
+  // a load is the first value other than 0 after the group reset clears the register
+  function automatic void init_freq_peek(string path, logic [23:0] step, bit found);
+    int group = -1;
+    int track = -1;
+    for (int i = 0; i + 8 < path.len(); i++) begin
+      if (path.substr(i, i + 5) == "u_pair")
+        group = int'(path[i + 6]) - int'("0");
+      if (path.substr(i, i + 7) == "u_track_")
+        track = path[i + 8] == "b" ? 1 : 0;
+    end
+    if (group < 0 || group >= GROUPS || track < 0)
+      fail($sformatf("bench: step register at %s belongs to no group and track", path));
+    else if (found)
+      init_freq_peeks++;
+    else if (step === 24'h0)
+      init_freq_cleared[group][track] = 1;
+    else if (init_freq_cleared[group][track] && !$isunknown(step)) begin
+      init_freq_cleared[group][track] = 0;
+      init_freq_step[group][track] = step;
+      init_freq_loads[group][track]++;
+    end
+  endfunction
+
+  // start from the unsaved slot 6, SETTLE samples before the mark of frame; frame -1 starts at once,
+  // and -2 posts the soft reset right behind the write
+  task automatic init_freq_try(int group, int value, bit stopped, int frame);
+    int number = init_freq_tries;
+    int hold = ring_room(INIT_FREQ_HOLD);
+    int loads [2];
+    int from;
+    int tickets [2];
+    logic [7:0] data;
+    logic [7:0] status;
+    init_freq_tries++;
+    if (number >= INIT_FREQ_TRIES)
+      fail("bench: too many INIT_FREQ tries");
+    if (frame >= 0
+        && tape_index[group] >= first_mark(group, frame) - SETTLE - (stopped ? FLAG_DELAY + hold : 600))
+      fail($sformatf("bench: the start of group %0d before frame %0d is planned in the past", group, frame));
+    for (int t = 0; t < 2; t++)
+      loads[t] = init_freq_loads[group][t];
+    if (stopped) begin
+      stop_for(group, frame >= 0 ? settled_fall(group, frame, hold) : tape_index[group] + 1, hold, 1);
+      ring_write(group, INIT_FREQ, 8'(value));
+      check_still_stopped(group);
+      from = restart_index[group] + FLAG_DELAY;
+      expect_restored(group, 0);
+    end
+    else if (frame >= -1) begin
+      wait_index(group, frame >= 0 ? first_mark(group, frame) - SETTLE - 600 : tape_index[group] + 1);
+      ring_write(group, INIT_FREQ, 8'(value));
+      ring_expect(group, INIT_FREQ, 8'hff, 8'(value), "INIT_FREQ written while the group runs");
+      wait_index(group, frame >= 0 ? first_mark(group, frame) - SETTLE : tape_index[group] + 20);
+      for (int t = 0; t < 2; t++)
+        if (init_freq_loads[group][t] != loads[t])
+          fail($sformatf("group %0d track %0d loaded a step when INIT_FREQ was written while it ran", group, t));
+      from = tape_index[group];
+      ring_write(group, COMMAND, 8'h01);
+      wait_samples(group, 100);
+      ring_expect(group, STATUS, 8'h1f, 8'h10, "STATUS after the soft reset onto INIT_FREQ");
+    end
+    else begin
+      tickets[0] = ring_post(1, group, INIT_FREQ, 8'(value));
+      tickets[1] = ring_post(1, group, COMMAND, 8'h01);
+      for (int i = 0; i < 2; i++) begin
+        ring_wait(tickets[i], data, status);
+        if (status !== ACK)
+          fail($sformatf("ring write %0d of the INIT_FREQ sweep to group %0d: status %h", i, group, status));
+      end
+      from = tape_index[group];
+      for (int n = 0; n < 100 && (init_freq_loads[group][0] == loads[0] || init_freq_loads[group][1] == loads[1]); n++)
+        wait_samples(group, 1);
+    end
+    init_freq_value[number] = value;
+    init_freq_group[number] = group;
+    init_freq_how[number] = stopped ? "restart after a stop"
+                            : frame >= -1 ? "written running, soft reset" : "sweep, soft reset";
+    init_freq_frame[number] = frame >= 0 ? nth_mark_frame(group, from, 2) : -1;
+    for (int t = 0; t < 2; t++)
+      init_freq_seen[number][t] = init_freq_loads[group][t] == loads[t] + 1 ? init_freq_step[group][t] : 24'hxxxxxx;
+  endtask
+
+  // judged starts, then loads once frame pair 11 is complete
+  task automatic init_freq_tries_of(int group);
+    for (int n = 0; n < 4; n++)
+      init_freq_try(group, init_freq_judged[group][n], (group + n) % 2 == 0, 1 + 3 * n);
+    wait_index(group, frame_end(group, 11) + 300);
+    for (int n = 0; n < 2; n++)
+      init_freq_try(group, init_freq_loaded_only[group][n], n == 0, -1);
+    for (int i = group; i < 16; i += GROUPS)
+      init_freq_try(group, init_freq_sweep[i], 0, -2);
+  endtask
+
+  task automatic run_init_freq();
+    int last = 0;
+    int bad = 0;
+    bit judged;
+    bit loaded;
+    bit acquired;
+    string verdict;
+    string acquisition;
+    $readmemh("tests/cases/init_freq.hex", init_freq_model);
+    for (int v = 0; v < 256; v++)
+      if ($isunknown(init_freq_model[v]))
+        fail("bench: tests/cases/init_freq.hex does not give a step for every INIT_FREQ");
+    if (init_freq_peeks != 2 * GROUPS)
+      fail($sformatf("bench: %0d of the %0d step registers are visible (the run needs %s and the RTL)",
+                     init_freq_peeks, 2 * GROUPS, "tb/rch_tb_step_peek.sv"));
+    for (int g = 0; g < GROUPS; g++) begin
+      if (frame_end(g, 11) + INIT_FREQ_MARGIN >= sample_count)
+        fail($sformatf("bench: case %s is too short for test init_freq", case_name));
+      if (frame_end(g, 11) > last)
+        last = frame_end(g, 11);
+      for (int k = 0; k < MAX_FRAMES; k++) begin
+        required[g][k] = 0;
+        init_freq_got[g][k] = 0;
+      end
+      ring_write(g, SAVE_SLOT, 8'h01);
+      ring_write(g, RESTORE_SLOT, 8'h06);
+    end
+    set_final(11);
+
+    // delivered frame pairs
+    fork
+      forever begin
+        @(negedge core_clk);
+        for (int g = 0; g < GROUPS; g++)
+          if (last_delivered[g] >= 0)
+            init_freq_got[g][last_delivered[g]] = 1;
+      end
+    join_none
+    fork
+      init_freq_tries_of(0);
+      init_freq_tries_of(1);
+      init_freq_tries_of(2);
+      init_freq_tries_of(3);
+    join
+    wait_index(0, last + INIT_FREQ_MARGIN);
+
+    // one line per try
+    for (int n = 0; n < init_freq_tries; n++) begin
+      judged = init_freq_frame[n] >= 0 && (init_freq_value[n] <= 'h10 || init_freq_value[n] >= 'hf0);
+      loaded = init_freq_seen[n][0] === {init_freq_model[init_freq_value[n]], 8'h00}
+               && init_freq_seen[n][1] === {init_freq_model[init_freq_value[n]], 8'h00};
+      acquired = judged && init_freq_got[init_freq_group[n]][init_freq_frame[n]];
+      if (!loaded || (judged && !acquired))
+        bad++;
+      verdict = loaded ? "as the model" : "DIFFERS FROM THE MODEL";
+      if (judged)
+        acquisition = $sformatf("%s (frame pair %0d, second mark)", acquired ? "yes" : "NO", init_freq_frame[n]);
+      else if (init_freq_how[n] == "sweep, soft reset")
+        acquisition = "not judged (sweep)";
+      else
+        acquisition = "not judged (start beyond 0.5% of the bit rate)";
+      $display("INIT_FREQ %h group %0d %s: expected step %h, loaded %h.%h %h.%h (tracks A, B), %s, acquired %s",
+               8'(init_freq_value[n]), init_freq_group[n], init_freq_how[n], init_freq_model[init_freq_value[n]],
+               init_freq_seen[n][0][23:8], init_freq_seen[n][0][7:0],
+               init_freq_seen[n][1][23:8], init_freq_seen[n][1][7:0], verdict, acquisition);
+    end
+    if (bad > 0)
+      fail($sformatf("init_freq: %0d of %0d tries load another step than the model or do not acquire",
+                     bad, init_freq_tries));
+  endtask
+
   // runs
   task automatic run_workload();
     real rate = 0.0;
@@ -1856,6 +2045,7 @@
       "por_stopped": run_por_stopped();
       "skew": run_skew();
       "backpressure": run_backpressure();
+      "init_freq": run_init_freq();
       "ring": run_ring();
       "side_by_side": run_side_by_side();
       "drop_then_scan": run_drop_then_scan();
--- /dev/null
+++ b/tb/rch_tb_step_peek.sv
@@ -0,0 +1,8 @@
+module rch_tb_step_peek (input logic [23:0] step);
+  initial rch_tb.init_freq_peek($sformatf("%m"), 24'h0, 1);
+  always @(step) rch_tb.init_freq_peek($sformatf("%m"), step, 0);
+endmodule
+
+// step register of every timing loop for test=init_freq of tb/rch_tb.sv. the sign-off bench keeps to the
+// ports and leaves this file out, so only eco/init_freq/bench.sh compiles it, with the RTL
+bind rch_timing_loop rch_tb_step_peek u_init_freq_peek (.step(step));
--- /dev/null
+++ b/tests/cases/init_freq.hex
@@ -0,0 +1,256 @@
+fae1
+faf1
+fb01
+fb11
+fb21
+fb31
+fb41
+fb51
+fb61
+fb71
+fb81
+fb91
+fba1
+fbb1
+fbc1
+fbd1
+fbe1
+fbf1
+fc01
+fc11
+fc21
+fc31
+fc41
+fc51
+fc61
+fc71
+fc81
+fc91
+fca1
+fcb1
+fcc1
+fcd1
+fce1
+fcf1
+fd01
+fd11
+fd21
+fd31
+fd41
+fd51
+fd61
+fd71
+fd81
+fd91
+fda1
+fdb1
+fdc1
+fdd1
+fde1
+fdf1
+fe01
+fe11
+fe21
+fe31
+fe41
+fe51
+fe61
+fe71
+fe81
+fe91
+fea1
+feb1
+fec1
+fed1
+fee1
+fef1
+ff01
+ff11
+ff21
+ff31
+ff41
+ff51
+ff61
+ff71
+ff81
+ff91
+ffa1
+ffb1
+ffc1
+ffd1
+ffe1
+fff1
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+ffff
+f2e1
+f2f1
+f301
+f311
+f321
+f331
+f341
+f351
+f361
+f371
+f381
+f391
+f3a1
+f3b1
+f3c1
+f3d1
+f3e1
+f3f1
+f401
+f411
+f421
+f431
+f441
+f451
+f461
+f471
+f481
+f491
+f4a1
+f4b1
+f4c1
+f4d1
+f4e1
+f4f1
+f501
+f511
+f521
+f531
+f541
+f551
+f561
+f571
+f581
+f591
+f5a1
+f5b1
+f5c1
+f5d1
+f5e1
+f5f1
+f601
+f611
+f621
+f631
+f641
+f651
+f661
+f671
+f681
+f691
+f6a1
+f6b1
+f6c1
+f6d1
+f6e1
+f6f1
+f701
+f711
+f721
+f731
+f741
+f751
+f761
+f771
+f781
+f791
+f7a1
+f7b1
+f7c1
+f7d1
+f7e1
+f7f1
+f801
+f811
+f821
+f831
+f841
+f851
+f861
+f871
+f881
+f891
+f8a1
+f8b1
+f8c1
+f8d1
+f8e1
+f8f1
+f901
+f911
+f921
+f931
+f941
+f951
+f961
+f971
+f981
+f991
+f9a1
+f9b1
+f9c1
+f9d1
+f9e1
+f9f1
+fa01
+fa11
+fa21
+fa31
+fa41
+fa51
+fa61
+fa71
+fa81
+fa91
+faa1
+fab1
+fac1
+fad1
