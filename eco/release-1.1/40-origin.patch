--- a/flow/common.tcl
+++ b/flow/common.tcl
@@ -308,7 +308,13 @@
 # The commit is the checkout's, marked when tracked files differ from it outside runs/, which
 # make signoff SIGNOFF_ARGS=--record rewrites, and the run is the one that make names with RUN.
 proc build_origin {} {
-    if {[catch {exec git rev-parse --short=7 HEAD 2>/dev/null} commit]} {
+    # Release 1.1's patched tree is no git checkout: make writes the project's commit and state
+    # into flow/origin.txt of the tree before it runs a script of the tree.
+    if {[file exists flow/origin.txt]} {
+        set file [open flow/origin.txt]
+        set commit [string trim [read $file]]
+        close $file
+    } elseif {[catch {exec git rev-parse --short=7 HEAD 2>/dev/null} commit]} {
         set commit "unknown (not a git checkout)"
     } elseif {[catch {exec git status --porcelain --untracked-files=no -- . :!runs 2>/dev/null} changes]} {
         append commit " (its state could not be read)"
