--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -20,7 +20,7 @@
   output logic [9:0]   snapshot_count,
   // status from the core
   input  logic         status_send,
-  input  logic [9:0]   status_data,
+  input  logic [29:0]  status_data,
   output logic         status_ack,
   input  logic         core_reset_state
 );
@@ -28,6 +28,7 @@
   localparam logic [11:0] CTRL_ADDRESS       = 12'h000;
   localparam logic [11:0] STATUS_ADDRESS     = 12'h004;
   localparam logic [11:0] ATOM_COUNT_ADDRESS = 12'h008;
+  localparam logic [11:0] PROGRESS_ADDRESS   = 12'h00C;
   localparam logic [11:0] BOX_ADDRESS        = 12'h010;
   localparam logic [11:0] ORIGIN_ADDRESS     = 12'h030;
 
@@ -86,7 +87,8 @@
   assign origin_select = 2'(apb_paddr[11:2] - ORIGIN_ADDRESS[11:2]);
   assign box_hit = apb_paddr >= BOX_ADDRESS && apb_paddr <= BOX_ADDRESS + 12'h014 && apb_paddr[1:0] == 2'b00;
   assign origin_hit = apb_paddr >= ORIGIN_ADDRESS && apb_paddr <= ORIGIN_ADDRESS + 12'h008 && apb_paddr[1:0] == 2'b00;
-  assign mapped = apb_paddr == CTRL_ADDRESS || apb_paddr == STATUS_ADDRESS || apb_paddr == ATOM_COUNT_ADDRESS || box_hit || origin_hit;
+  assign mapped = apb_paddr == CTRL_ADDRESS || apb_paddr == STATUS_ADDRESS || apb_paddr == ATOM_COUNT_ADDRESS ||
+    apb_paddr == PROGRESS_ADDRESS || box_hit || origin_hit;
   assign count_refused = apb_pwrite && apb_paddr == ATOM_COUNT_ADDRESS && (apb_pwdata == 32'd0 || apb_pwdata > 32'd512);
   assign ctrl_write = write && apb_paddr == CTRL_ADDRESS;
 
@@ -205,6 +207,19 @@
 
   assign status_flags = status_copy[9] == run_request ? status_copy[8:3] : '0;
 
+  // progress copy
+  // Like the state field a copy of core state, but an APB reset clears it:
+  // it then reads zero until the first status word after the reset arrives.
+  logic [19:0] progress_copy;
+
+  always_ff @(posedge apb_clk) begin
+    if (core_in_reset || apb_rst) begin
+      progress_copy <= '0;
+    end else if (status_send_synced != status_ack) begin
+      progress_copy <= status_data[29:10];
+    end
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -218,6 +233,8 @@
       read_value = {22'd0, atom_count};
     end else if (apb_paddr == STATUS_ADDRESS) begin
       read_value = {22'd0, status_flags, pending && !core_in_reset, status_copy[2:0]};
+    end else if (apb_paddr == PROGRESS_ADDRESS) begin
+      read_value = {6'd0, progress_copy[19:10], 6'd0, progress_copy[9:0]};
     end
   end
 
--- a/rtl/top/atom_input.sv
+++ b/rtl/top/atom_input.sv
@@ -25,7 +25,9 @@
   output logic [255:0] atom_data,
   // sequencer
   output logic         framing_error,
-  output logic         draining
+  output logic         draining,
+  // progress count: toggles for each atom stored
+  output logic         atom_event
 );
 
   // port registers
@@ -132,6 +134,17 @@
     end
   end
 
+  // Progress event: toggles when an atom's second beat is stored, which
+  // needs the framing check of that beat to pass. The centre counts the
+  // toggles (command_crossing), so no count crosses the top.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      atom_event <= 1'b0;
+    end else if (store_beat && beat_index[0]) begin
+      atom_event <= !atom_event;
+    end
+  end
+
   // ready
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/top/command_crossing.sv
+++ b/rtl/top/command_crossing.sv
@@ -24,8 +24,10 @@
   output logic [8:0]   last_atom,
   // status toward the APB side
   input  logic [8:0]   status,
+  input  logic         atom_event,
+  input  logic         result_event,
   output logic         status_send,
-  output logic [9:0]   status_data,
+  output logic [29:0]  status_data,
   input  logic         status_ack
 );
 
@@ -124,13 +126,48 @@
 
   assign abort_event = abort_request_synced != abort_seen && !apb_reset_seen && !rst;
 
+  // progress counters
+  // Each counts the toggles of its event flop at the source: atoms stored
+  // and results sent in the current or last run, cleared when a run starts.
+  // An event flop toggles at most every other cycle, so one compare a cycle
+  // sees every toggle.
+  logic       atom_event_seen;
+  logic       result_event_seen;
+  logic [9:0] progress_atoms;
+  logic [9:0] progress_results;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      atom_event_seen   <= 1'b0;
+      result_event_seen <= 1'b0;
+      progress_atoms    <= '0;
+      progress_results  <= '0;
+    end else begin
+      atom_event_seen   <= atom_event;
+      result_event_seen <= result_event;
+      if (take) begin
+        progress_atoms <= '0;
+      end else if (atom_event != atom_event_seen) begin
+        progress_atoms <= progress_atoms + 10'd1;
+      end
+      if (take) begin
+        progress_results <= '0;
+      end else if (result_event != result_event_seen) begin
+        progress_results <= progress_results + 10'd1;
+      end
+    end
+  end
+
   // status sender
+  // The word is held while status_send toggles: bits 9:0 are the request
+  // seen and the sequencer's status, bits 19:10 and 29:20 the progress
+  // counts, all of one cycle.
   always_ff @(posedge clk) begin
     if (rst) begin
       status_send <= status_ack_synced;
     end else if (status_send == status_ack_synced) begin
       status_send <= !status_send;
-      status_data <= {request_seen, status};
+      status_data <= {progress_results, progress_atoms, request_seen, status};
     end
   end
 
--- a/rtl/top/pme_mesh.sv
+++ b/rtl/top/pme_mesh.sv
@@ -91,7 +91,7 @@
   logic [95:0]  snapshot_origin;
   logic [9:0]   snapshot_count;
   logic         status_send;
-  logic [9:0]   status_data;
+  logic [29:0]  status_data;
   logic         status_ack;
 
   apb_regs u_apb_regs (
@@ -119,6 +119,8 @@
   );
 
   // command and status crossings
+  logic         atom_event;
+  logic         result_event;
   logic         take;
   logic         withdraw;
   logic         run_pending;
@@ -151,6 +153,8 @@
     .cfg_origin     (cfg_origin),
     .last_atom      (last_atom),
     .status         (status),
+    .atom_event     (atom_event),
+    .result_event   (result_event),
     .status_send    (status_send),
     .status_data    (status_data),
     .status_ack     (status_ack)
@@ -239,7 +243,8 @@
     .atom_ready   (atom_ready),
     .atom_data    (atom_data),
     .framing_error(atom_framing_error),
-    .draining     (atom_draining)
+    .draining     (atom_draining),
+    .atom_event   (atom_event)
   );
 
   // frame transform
@@ -485,7 +490,8 @@
     .result_data (result_data),
     .result_last (result_last),
     .slot_release(slot_release),
-    .results_done(results_done)
+    .results_done(results_done),
+    .result_event(result_event)
   );
 
   // grid ports
--- a/rtl/top/result_stream.sv
+++ b/rtl/top/result_stream.sv
@@ -19,7 +19,9 @@
   output logic         result_last,
   // slot and step events
   output logic         slot_release,
-  output logic         results_done
+  output logic         results_done,
+  // progress count: toggles for each result sent
+  output logic         result_event
 );
 
   localparam int ENTRIES = 4;
@@ -107,4 +109,16 @@
     end
   end
 
+  // Progress event: toggles a cycle after a result's fifth beat is taken on
+  // the port. It follows slot_release, so that the unregistered
+  // result_ready gets no new load. The centre counts the toggles
+  // (command_crossing).
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      result_event <= 1'b0;
+    end else if (slot_release) begin
+      result_event <= !result_event;
+    end
+  end
+
 endmodule
