--- a/model/book_model.sv
+++ b/model/book_model.sv
@@ -1,7 +1,7 @@
 package book_model_pkg;
 
   // Tie rule at equal price: 0 for the base revision (a tie), 1 for the ECO (outright ahead of implied)
-  localparam bit OUTRIGHT_FIRST = 1'b0;
+  localparam bit OUTRIGHT_FIRST = 1'b1;
 
   // SIZES
   localparam int ENGINES = 6;
--- a/rtl/sorter_pkg.sv
+++ b/rtl/sorter_pkg.sv
@@ -179,12 +179,14 @@
     subtree_size = 6'((1 << (LEVELS - level)) - 1);
   endfunction
 
-  // Heap order: a is better than b. Equal prices are a tie.
+  // Heap order: a is better than b. At equal price an outright node ranks ahead of an implied one.
   function automatic logic is_better(input side_t side, input node_t a, input node_t b);
+    logic outright_ahead;
+    outright_ahead = (a.price == b.price) && !a.implied && b.implied;
     if (side == SIDE_BID) begin
-      is_better = a.price > b.price;
+      is_better = (a.price > b.price) || outright_ahead;
     end else begin
-      is_better = a.price < b.price;
+      is_better = (a.price < b.price) || outright_ahead;
     end
   endfunction
 
