--- a/flow/check_layout.tcl
+++ b/flow/check_layout.tcl
@@ -311,25 +311,62 @@
 }
 verdict [expr { [llength $plain_flops] == 0 }] "no flop is left without scan ([llength $plain_flops] found[expr { [llength $plain_flops] ? ": [first_names $plain_flops]" : "" }])"
 
-# Every scan flop and clock gate takes its scan enable from the scan_en_i pad, uninverted
-set enable_pins [dict create]
-set enable_pad [$block findInst u_pad_scan_en]
-if { $enable_pad ne "NULL" } {
-  foreach net [output_nets $enable_pad] {
+proc uninverted_loads { inst } {
+  set pins [dict create]
+  if { $inst eq "NULL" } { return $pins }
+  foreach net [output_nets $inst] {
     foreach load [loads $net] {
       lassign $load iterm inverted
-      if { !$inverted } { dict set enable_pins [pin_name $iterm] 1 }
+      if { !$inverted } { dict set pins [pin_name $iterm] 1 }
     }
   }
+  return $pins
 }
+
+# The scan_en_i pad feeds the AND gate u_scan_en_gate, and the test_mode_i pad its other input, both
+# uninverted through any buffers
+set enable_pad [$block findInst u_pad_scan_en]
+set enable_gate [$block findInst u_scan_en_gate]
+set gate_ok 0
+if { $enable_gate eq "NULL" } {
+  set gate_text "missing"
+} elseif { ![string match sg13g2_and2_* [[$enable_gate getMaster] getName]] } {
+  set gate_text "a [[$enable_gate getMaster] getName]"
+} else {
+  set from_enable [uninverted_loads $enable_pad]
+  set from_mode [uninverted_loads [$block findInst u_pad_test_mode]]
+  set sources {}
+  set inputs {}
+  foreach pin {A B} {
+    set iterm [$enable_gate findITerm $pin]
+    set name [pin_name $iterm]
+    if { [dict exists $from_enable $name] } {
+      set source scan_en_i
+    } elseif { [dict exists $from_mode $name] } {
+      set source test_mode_i
+    } elseif { [$iterm getNet] ne "NULL" } {
+      set source "net [[$iterm getNet] getName]"
+    } else {
+      set source nothing
+    }
+    lappend sources $source
+    lappend inputs "$pin on $source"
+  }
+  set gate_ok [expr { [lsort $sources] eq {scan_en_i test_mode_i} }]
+  set gate_text [join $inputs ", "]
+}
+verdict $gate_ok "u_scan_en_gate ANDs scan_en_i with test_mode_i, both uninverted ($gate_text)"
+
+# Every scan flop and clock gate takes its scan enable from that gate, uninverted
+set enable_pins [expr { $gate_ok ? [uninverted_loads $enable_gate] : [dict create] }]
 set stray {}
 foreach inst [$block getInsts] {
   set master [[$inst getMaster] getName]
   if { ![string match $scan_flop_pattern $master] && ![string match $clock_gate_pattern $master] } { continue }
   if { ![dict exists $enable_pins [$inst getName]/SCE] } { lappend stray [$inst getName] }
 }
-verdict [expr { $enable_pad ne "NULL" && [llength $stray] == 0 }] \
-  "scan_en_i reaches the SCE pin of every scan flop and clock gate[expr { [llength $stray] ? " (not: [first_names $stray])" : "" }]"
+verdict [expr { $gate_ok && [llength $stray] == 0 }] \
+  "scan_en_i reaches the SCE pin of every scan flop and clock gate through u_scan_en_gate[expr { [llength $stray] ? " (not: [first_names $stray])" : "" }]"
 
 # ROUTING LAYERS
 lassign [split [flow_setting signal_layers] -] flow_bottom flow_top
