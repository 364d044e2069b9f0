diff -ru a/rtl/tsu.sv b/rtl/tsu.sv
--- a/rtl/tsu.sv
+++ b/rtl/tsu.sv
@@ -83,6 +83,8 @@
   logic                       count_probe;
   logic                       count_miss;
   logic                       count_stall;
+  logic                       conflict_stall;
+  logic                       conflict_seen;
   logic                       front_idle;
   logic                       fill_busy;
 
@@ -166,6 +168,7 @@
     .count_probe(count_probe),
     .count_miss(count_miss),
     .count_stall(count_stall),
+    .conflict_stall(conflict_stall),
     .front_idle(front_idle),
     .fill_busy(fill_busy)
   );
@@ -239,6 +242,7 @@
     .count_probes(count_probes),
     .count_misses(count_misses),
     .count_stalls(count_stalls),
+    .conflict_seen(conflict_seen),
     .front_idle(front_idle),
     .fill_busy(fill_busy),
     .datapath_busy(datapath_busy),
@@ -271,6 +275,8 @@
     .count_probe(count_probe),
     .count_miss(count_miss),
     .count_stall(count_stall),
+    .conflict_stall(conflict_stall),
+    .conflict_seen(conflict_seen),
     .count_samples(count_samples),
     .count_probes(count_probes),
     .count_misses(count_misses),
diff -ru a/rtl/tsu_front.sv b/rtl/tsu_front.sv
--- a/rtl/tsu_front.sv
+++ b/rtl/tsu_front.sv
@@ -40,6 +40,7 @@
   output logic                 count_probe,
   output logic                 count_miss,
   output logic                 count_stall,
+  output logic                 conflict_stall,
   output logic                 front_idle,
   output logic                 fill_busy
 );
@@ -194,7 +195,8 @@
     .chroma_src_hi(chroma_src_hi),
     .chroma_load(chroma_load),
     .count_probe(count_probe),
-    .count_stall(count_stall)
+    .count_stall(count_stall),
+    .conflict_stall(conflict_stall)
   );
 
   tsu_fill u_fill (
diff -ru a/rtl/tsu_issue.sv b/rtl/tsu_issue.sv
--- a/rtl/tsu_issue.sv
+++ b/rtl/tsu_issue.sv
@@ -33,7 +33,8 @@
   output logic [3:0][1:0]      chroma_src_hi,
   output logic [3:0]           chroma_load,
   output logic                 count_probe,
-  output logic                 count_stall
+  output logic                 count_stall,
+  output logic                 conflict_stall
 );
 
   // issue register
@@ -197,10 +198,11 @@
     end
   end
 
-  // A0 conflict: a two-word pair takes a second cycle whatever the reuse
-  // registers hold
-  assign conflict_any = |chroma_two_word;
+  // A two-word pair takes a second cycle only when neither of its words sits
+  // in a reuse register.
+  assign conflict_any = |(chroma_two_word & ~(chroma_hit_lo | chroma_hit_hi));
   assign stall = issue_valid & ~issue_second & conflict_any;
+  assign conflict_stall = stall;
 
   // result credits and lane tokens
   localparam int LANES = tsu_pkg::LANES;
diff -ru a/rtl/tsu_regs_axi.sv b/rtl/tsu_regs_axi.sv
--- a/rtl/tsu_regs_axi.sv
+++ b/rtl/tsu_regs_axi.sv
@@ -45,6 +45,7 @@
   input  logic [31:0]          count_probes,
   input  logic [31:0]          count_misses,
   input  logic [31:0]          count_stalls,
+  input  logic                 conflict_seen,
   input  logic                 front_idle,
   input  logic                 fill_busy,
   input  logic                 datapath_busy,
@@ -305,6 +306,7 @@
     if (status_read_sel) begin
       read_value[0] = front_idle & ~datapath_busy & ~results_pending;
       read_value[1] = fill_busy;
+      read_value[2] = conflict_seen;
       read_value[3] = commit_waiting;
     end
     read_value |= {32{read_word == COUNT_WORD}} & count_samples;
diff -ru a/rtl/tsu_regs_core.sv b/rtl/tsu_regs_core.sv
--- a/rtl/tsu_regs_core.sv
+++ b/rtl/tsu_regs_core.sv
@@ -31,6 +31,8 @@
   input  logic                 count_probe,
   input  logic                 count_miss,
   input  logic                 count_stall,
+  input  logic                 conflict_stall,
+  output logic                 conflict_seen,
   output logic [31:0]          count_samples,
   output logic [31:0]          count_probes,
   output logic [31:0]          count_misses,
@@ -77,6 +79,12 @@
     end
   end
 
+  // The flag has no reset of its own, so the core reset clears it through D
+  // like a STATUS write. A clear in a stall cycle wins.
+  always_ff @(posedge clk) begin
+    conflict_seen <= (conflict_seen | conflict_stall) & ~(status_clear | reset);
+  end
+
   // Register the event pulses first, so the counters' carry chains do not sit behind the walker's
   // stall and advance logic. An event in the cycle of a STATUS write is dropped here, and so is
   // the one registered the cycle before, which keeps the clear winning over every increment
