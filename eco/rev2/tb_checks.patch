--- a/tb/checks/scan_chains.py
+++ b/tb/checks/scan_chains.py
@@ -189,7 +189,7 @@
         on_chain = set()
         for index in range(width[0] - width[1] + 1 if width else 0):
             net = f"scan_out[{index}]"
-            length, inverted, clocks, flops, parts = 0, 0, set(), [], []
+            length, inverted, clocks, flops, flipped, parts = 0, 0, set(), [], [], []
             while net != f"scan_in[{index}]":
                 source = driver.get(net)
                 if source is None:
@@ -208,6 +208,7 @@
                     length += 1
                     inverted ^= port == "Q_N"
                     flops.append(name)
+                    flipped.append(inverted)
                     on_chain.add(name)
                     clocks.add(self.walk_back(driver, pins["CLK"][0], True))
                     net = pins["SCD"][0]
@@ -227,9 +228,10 @@
                     problems.append(f"chain {index}: a constant drives it ahead of {flops[-1] if flops else 'scan_out'}")
                     break
             flops.reverse()
+            flipped.reverse()
             parts.reverse()
             chains.append({"index": index, "length": length, "inverted": inverted, "clocks": sorted(clocks),
-                           "flops": flops, "parts": parts})
+                           "flops": flops, "flipped": flipped, "parts": parts})
 
         # FLOPS OFF EVERY CHAIN
         spares = 0
@@ -270,7 +272,7 @@
     parser.add_argument("--library", action="append", default=[])
     parser.add_argument("--max-length", type=int, default=400)
     parser.add_argument("--lengths", required=True, help="chain table that the bench reads")
-    parser.add_argument("--members", help="flops of every chain, first to last")
+    parser.add_argument("--members", help="flops of every chain, first to last, each with its inversion to scan_out")
     parser.add_argument("netlists", nargs="+")
     args = parser.parse_args()
 
@@ -303,8 +305,8 @@
     if args.members:
         with open(args.members, "w") as members:
             for chain in chains:
-                for flop in chain["flops"]:
-                    members.write(f"{chain['index']} {flop}\n")
+                for flop, flipped in zip(chain["flops"], chain["flipped"]):
+                    members.write(f"{chain['index']} {flop} {int(flipped)}\n")
 
     # SUMMARY
     lengths = [chain["length"] for chain in chains]
--- a/tb/checks/scan_shift_check.sv
+++ b/tb/checks/scan_shift_check.sv
@@ -23,6 +23,8 @@
   logic [31:0] state [CHAINS];
   int          shift_cycles;
   int          failures;
+  string       member [CHAINS][$];            // flops, from scan_in to scan_out
+  bit          flipped [CHAINS][$];           // a flop's state reaches scan_out inverted
 
   initial clk = 1'b0;
   always #(PERIOD / 2.0) clk = ~clk;
@@ -70,6 +72,53 @@
     return x[0];
   endfunction
 
+  // MEMBER LIST
+  task automatic read_members(string path);
+    int    file;
+    int    chain;
+    string flop;
+    int    flop_flipped;
+
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      $fatal(1, "SCAN FAIL member list %s is missing", path);
+    end
+    while ($fscanf(file, "%d %s %d", chain, flop, flop_flipped) == 3) begin
+      if (chain < 0 || chain >= CHAINS) begin
+        $fatal(1, "SCAN FAIL member list names chain %0d", chain);
+      end
+      member[chain].push_back(flop);
+      flipped[chain].push_back(flop_flipped[0]);
+    end
+    $fclose(file);
+  endtask
+
+  function automatic void split_names(string text, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        if (i > start) names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  // A name without an index stands for every bit of its register. Synthesis
+  // appends the flop's kind after a $ sign, which the match ignores.
+  function automatic bit named(string flop, string name);
+    string register;
+    register = flop;
+    for (int i = 0; i < flop.len(); i++) begin
+      if (flop[i] == "$") begin
+        register = flop.substr(0, i - 1);
+        break;
+      end
+    end
+    return register == name || (register.len() > name.len() && register.substr(0, name.len() - 1) == name &&
+                                register[name.len()] == "[");
+  endfunction
+
   // The smallest delay at which the output repeats the input to the end.
   function automatic int delay_seen(int chain);
     for (int delay = 1; delay <= shift_cycles - 32; delay++) begin
@@ -83,6 +132,116 @@
     return -1;
   endfunction
 
+  // CAPTURE FROM POWER-UP
+  // A chain through a partition lists only the top's flops, so their places
+  // along it are unknown and the check refuses them.
+  function automatic int mark_flops(string text, ref bit marks [CHAINS][MAX_LENGTH]);
+    string names [$];
+    int    total;
+
+    split_names(text, names);
+    total = 0;
+    foreach (names[n]) begin
+      int found;
+      found = 0;
+      for (int i = 0; i < CHAINS; i++) begin
+        for (int k = 0; k < member[i].size(); k++) begin
+          if (named(member[i][k], names[n])) begin
+            if (member[i].size() != length[i]) begin
+              $fatal(1, "SCAN FAIL capture: %s is on chain %0d, which passes a partition", member[i][k], i);
+            end
+            marks[i][k] = 1'b1;
+            found++;
+          end
+        end
+      end
+      if (found == 0) begin
+        $fatal(1, "SCAN FAIL capture: no flop on a chain is named %s", names[n]);
+      end
+      total += found;
+    end
+    return total;
+  endfunction
+
+  // Every flop starts unknown, because rst_n is never asserted. The load puts
+  // 1 into the flops of +capture_load and 0 into every other one, and after
+  // one capture clock each flop of +capture_observe must shift out known.
+  task automatic capture_check(int longest);
+    string text;
+    bit    load [CHAINS][MAX_LENGTH];
+    bit    observe [CHAINS][MAX_LENGTH];
+    int    loaded;
+    int    observed;
+    int    unknown;
+
+    if (!$value$plusargs("members=%s", text)) begin
+      $fatal(1, "SCAN FAIL no member list given (+members=FILE)");
+    end
+    read_members(text);
+    text = "";
+    void'($value$plusargs("capture_load=%s", text));
+    loaded = mark_flops(text, load);
+    text = "";
+    void'($value$plusargs("capture_observe=%s", text));
+    observed = mark_flops(text, observe);
+    if (observed == 0) begin
+      $fatal(1, "SCAN FAIL capture: nothing to observe (+capture_observe=NAME,...)");
+    end
+
+    // POWER-UP IN TEST MODE
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    scan_in = '0;
+    rst_n = 1'b1;
+
+    // LOAD
+    // After the last shift the bit sent at shift t sits longest - 1 - t
+    // places from scan_in.
+    for (int t = 0; t < longest; t++) begin
+      @(negedge clk);
+      for (int i = 0; i < CHAINS; i++) begin
+        int place;
+        place = longest - 1 - t;
+        scan_in[i] = 1'b0;
+        if (place < length[i] && member[i].size() == length[i]) begin
+          scan_in[i] = load[i][place] ^ flipped[i][place] ^ inverted[i];
+        end
+      end
+    end
+
+    // CAPTURE
+    @(negedge clk);
+    scan_en = 1'b0;
+
+    // UNLOAD
+    for (int t = 0; t < longest; t++) begin
+      @(negedge clk);
+      scan_en = 1'b1;
+      scan_in = '0;
+      for (int i = 0; i < CHAINS; i++) begin
+        seen[i][t] = scan_out[i];
+      end
+    end
+
+    // VERDICT
+    unknown = 0;
+    for (int i = 0; i < CHAINS; i++) begin
+      for (int k = 0; k < member[i].size(); k++) begin
+        if (observe[i][k] && $isunknown(seen[i][length[i] - 1 - k])) begin
+          unknown++;
+          $error("SCAN FAIL capture: %s unknown (chain %0d, flop %0d of %0d from scan_in)",
+                 member[i][k], i, k + 1, length[i]);
+        end
+      end
+    end
+    if (unknown == 0) begin
+      $display("SCAN PASS capture from power-up in test mode: %0d observed flops known, %0d loaded with 1",
+               observed, loaded);
+    end else begin
+      $display("SCAN FAIL capture: %0d of %0d observed flops unknown", unknown, observed);
+    end
+  endtask
+
   initial begin
     int longest;
     int total;
@@ -97,6 +256,11 @@
     end
     shift_cycles = 2 * longest + 32;
 
+    if ($test$plusargs("members=")) begin
+      capture_check(longest);
+      $finish;
+    end
+
     // RESET IN TEST MODE
     test_mode = 1'b1;
     scan_en = 1'b0;
