--- a/rtl/echidna_sbox_ti.sv
+++ b/rtl/echidna_sbox_ti.sv
@@ -30,6 +30,13 @@
   localparam logic [7:0] C1     = 8'hea;
   localparam logic [7:0] C2     = 8'hd3;
 
+  // Correction constants. THETA3 (Z) and THETA4 (Y) lie outside the subfield
+  // of the scalar shares that they meet, and OMEGA is W.
+  localparam logic [3:0] THETA3       = 4'h4;
+  localparam logic [7:0] THETA4       = 8'h10;
+  localparam logic [1:0] OMEGA        = 2'h2;
+  localparam logic [1:0] OMEGA_SQUARE = 2'h3;
+
   function automatic logic [7:0] affine(input logic [7:0] row [8], input logic [7:0] x);
     logic [7:0] y;
     for (int i = 0; i < 8; i++) begin
@@ -76,6 +83,25 @@
     return gf16_mul(4'h9, gf16_square(a));
   endfunction
 
+  function automatic logic [7:0] gf256_mul(input logic [7:0] a, input logic [7:0] b);
+    logic [3:0] high;
+    logic [3:0] mixed;
+    logic [3:0] low;
+    high  = gf16_mul(a[7:4], b[7:4]);
+    mixed = gf16_mul(a[7:4], b[3:0]) ^ gf16_mul(a[3:0], b[7:4]);
+    low   = gf16_mul(a[3:0], b[3:0]);
+    return {high ^ mixed, gf16_mul(4'h9, high) ^ low};
+  endfunction
+
+  // d^4 in GF(16) and a^16 in GF(256)
+  function automatic logic [3:0] conj4(input logic [3:0] d);
+    return {d[3:2], d[3:2] ^ d[1:0]};
+  endfunction
+
+  function automatic logic [7:0] conj8(input logic [7:0] a);
+    return {a[7:4], a[7:4] ^ a[3:0]};
+  endfunction
+
   // --------------------------------------------------------------------------
   // Share functions
   // --------------------------------------------------------------------------
@@ -124,15 +150,21 @@
   // --------------------------------------------------------------------------
 
   // Every share i of a stage is computed from shares i+1 and i+2 of the stage
-  // before, and each stage ends in a register, so no cone sees all shares.
+  // before (copies from share i), and each stage ends in a register, so no
+  // cone sees all shares.
   //
-  // Fresh bits by stage. Each cycle's bits serve three different inputs, one
-  // per refreshed stage, so no bit is used twice. Stages 2 and 3 get a full
-  // refresh (two masks spread over the three shares), stage 1 what is left.
-  //   stage 1   GF(256) norm     fresh[1:0]    low half of shares 0 and 1
-  //   stage 2   GF(16) norm      fresh[5:2]    two 2-bit masks
-  //   stage 3   GF(16) inverse   fresh[13:6]   two 4-bit masks
+  // Fresh bits by stage. Each cycle's bits serve two different inputs, so no
+  // bit is used twice. Stages 1 and 2 get a full refresh (two masks spread
+  // over the three shares), and stages 3 and 4 rely on their corrections.
+  //   stage 1   GF(256) norm     fresh[7:0]    two 4-bit masks
+  //   stage 2   GF(16) norm      fresh[11:8]   two 2-bit masks
+  //   stage 3   GF(16) inverse   none
   //   stage 4   output           none
+  //   unused                     fresh[13:12]
+  //
+  // fresh[13:12] stay on the port so that the lane keeps its wiring. Lint
+  // takes a signal named unused_* as deliberately unread.
+  logic [1:0]      unused_fresh;
   logic [2:0][7:0] in_share;
   logic [2:0][7:0] mapped;
   logic [2:0][3:0] norm8;
@@ -140,6 +172,8 @@
   logic [2:0][7:0] stage1_a;
   logic [2:0][3:0] stage1_d;
 
+  assign unused_fresh = fresh[13:12];
+
   assign in_share[0] = in_share0;
   assign in_share[1] = in_share1;
   assign in_share[2] = in_share2;
@@ -152,9 +186,9 @@
   assign norm8[1] = norm8_quad(mapped[2]) ^ norm8_cross(mapped[2], mapped[0]);
   assign norm8[2] = norm8_quad(mapped[0]) ^ norm8_cross(mapped[0], mapped[1]);
 
-  assign norm8_fresh[0] = norm8[0] ^ {2'b00, fresh[1:0]};
-  assign norm8_fresh[1] = norm8[1] ^ {2'b00, fresh[1:0]};
-  assign norm8_fresh[2] = norm8[2];
+  assign norm8_fresh[0] = norm8[0] ^ fresh[3:0];
+  assign norm8_fresh[1] = norm8[1] ^ fresh[7:4];
+  assign norm8_fresh[2] = norm8[2] ^ fresh[3:0] ^ fresh[7:4];
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -180,9 +214,9 @@
   assign norm4[1] = norm4_quad(stage1_d[2]) ^ norm4_cross(stage1_d[2], stage1_d[0]);
   assign norm4[2] = norm4_quad(stage1_d[0]) ^ norm4_cross(stage1_d[0], stage1_d[1]);
 
-  assign norm4_fresh[0] = norm4[0] ^ fresh[3:2];
-  assign norm4_fresh[1] = norm4[1] ^ fresh[5:4];
-  assign norm4_fresh[2] = norm4[2] ^ fresh[3:2] ^ fresh[5:4];
+  assign norm4_fresh[0] = norm4[0] ^ fresh[9:8];
+  assign norm4_fresh[1] = norm4[1] ^ fresh[11:10];
+  assign norm4_fresh[2] = norm4[2] ^ fresh[9:8] ^ fresh[11:10];
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -200,10 +234,17 @@
   // Stage 3: GF(16) inverse
   // --------------------------------------------------------------------------
 
-  // The GF(4) inverse is the square, which is linear and stays share-wise
+  // The GF(4) inverse is the square, which is linear and stays share-wise.
+  // stage3_inverse holds the v shares and keeps its name from release 1.3, so
+  // that the layout keeps its flops.
+  //
+  // Stages 3 and 4 take no fresh bits. Each share adds a correction
+  // c(x, y) = conj(x) * (theta + W * y) for each of the two share indices that
+  // it reads, which cancels in the sum and keeps the output sharing uniform.
+  // With b = conj(x), the products and corrections are gathered as
+  // b1 * (W^2 y1 + y2) + b2 * (y1 + W y2) + theta * (b1 + b2).
   logic [2:0][1:0] norm4_inverse;
   logic [2:0][3:0] inverse4;
-  logic [2:0][3:0] inverse4_fresh;
   logic [2:0][7:0] stage3_a;
   logic [2:0][3:0] stage3_inverse;
 
@@ -211,19 +252,15 @@
   assign norm4_inverse[1] = gf4_square(stage2_e[1]);
   assign norm4_inverse[2] = gf4_square(stage2_e[2]);
 
-  assign inverse4[0] = scale4(stage2_d[1], norm4_inverse[1])
-                     ^ scale4(stage2_d[1], norm4_inverse[2])
-                     ^ scale4(stage2_d[2], norm4_inverse[1]);
-  assign inverse4[1] = scale4(stage2_d[2], norm4_inverse[2])
-                     ^ scale4(stage2_d[2], norm4_inverse[0])
-                     ^ scale4(stage2_d[0], norm4_inverse[2]);
-  assign inverse4[2] = scale4(stage2_d[0], norm4_inverse[0])
-                     ^ scale4(stage2_d[0], norm4_inverse[1])
-                     ^ scale4(stage2_d[1], norm4_inverse[0]);
-
-  assign inverse4_fresh[0] = inverse4[0] ^ fresh[9:6];
-  assign inverse4_fresh[1] = inverse4[1] ^ fresh[13:10];
-  assign inverse4_fresh[2] = inverse4[2] ^ fresh[9:6] ^ fresh[13:10];
+  assign inverse4[0] = scale4(stage2_d[1], gf4_mul(OMEGA_SQUARE, norm4_inverse[1]) ^ norm4_inverse[2])
+                     ^ scale4(stage2_d[2], norm4_inverse[1] ^ gf4_mul(OMEGA, norm4_inverse[2]))
+                     ^ gf16_mul(THETA3, conj4(stage2_d[1]) ^ conj4(stage2_d[2]));
+  assign inverse4[1] = scale4(stage2_d[2], gf4_mul(OMEGA_SQUARE, norm4_inverse[2]) ^ norm4_inverse[0])
+                     ^ scale4(stage2_d[0], norm4_inverse[2] ^ gf4_mul(OMEGA, norm4_inverse[0]))
+                     ^ gf16_mul(THETA3, conj4(stage2_d[2]) ^ conj4(stage2_d[0]));
+  assign inverse4[2] = scale4(stage2_d[0], gf4_mul(OMEGA_SQUARE, norm4_inverse[0]) ^ norm4_inverse[1])
+                     ^ scale4(stage2_d[1], norm4_inverse[0] ^ gf4_mul(OMEGA, norm4_inverse[1]))
+                     ^ gf16_mul(THETA3, conj4(stage2_d[0]) ^ conj4(stage2_d[1]));
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -231,7 +268,7 @@
       stage3_inverse <= '0;
     end else begin
       stage3_a       <= stage2_a;
-      stage3_inverse <= inverse4_fresh;
+      stage3_inverse <= inverse4;
     end
   end
 
@@ -243,15 +280,15 @@
   logic [2:0][7:0] result;
   logic [2:0][7:0] stage4_out;
 
-  assign inverse8[0] = scale8(stage3_a[1], stage3_inverse[1])
-                     ^ scale8(stage3_a[1], stage3_inverse[2])
-                     ^ scale8(stage3_a[2], stage3_inverse[1]);
-  assign inverse8[1] = scale8(stage3_a[2], stage3_inverse[2])
-                     ^ scale8(stage3_a[2], stage3_inverse[0])
-                     ^ scale8(stage3_a[0], stage3_inverse[2]);
-  assign inverse8[2] = scale8(stage3_a[0], stage3_inverse[0])
-                     ^ scale8(stage3_a[0], stage3_inverse[1])
-                     ^ scale8(stage3_a[1], stage3_inverse[0]);
+  assign inverse8[0] = scale8(stage3_a[1], gf16_mul({2'b00, OMEGA_SQUARE}, stage3_inverse[1]) ^ stage3_inverse[2])
+                     ^ scale8(stage3_a[2], stage3_inverse[1] ^ gf16_mul({2'b00, OMEGA}, stage3_inverse[2]))
+                     ^ gf256_mul(THETA4, conj8(stage3_a[1]) ^ conj8(stage3_a[2]));
+  assign inverse8[1] = scale8(stage3_a[2], gf16_mul({2'b00, OMEGA_SQUARE}, stage3_inverse[2]) ^ stage3_inverse[0])
+                     ^ scale8(stage3_a[0], stage3_inverse[2] ^ gf16_mul({2'b00, OMEGA}, stage3_inverse[0]))
+                     ^ gf256_mul(THETA4, conj8(stage3_a[2]) ^ conj8(stage3_a[0]));
+  assign inverse8[2] = scale8(stage3_a[0], gf16_mul({2'b00, OMEGA_SQUARE}, stage3_inverse[0]) ^ stage3_inverse[1])
+                     ^ scale8(stage3_a[1], stage3_inverse[0] ^ gf16_mul({2'b00, OMEGA}, stage3_inverse[1]))
+                     ^ gf256_mul(THETA4, conj8(stage3_a[0]) ^ conj8(stage3_a[1]));
 
   assign result[0] = affine(A2_ROW, inverse8[0]) ^ C2;
   assign result[1] = affine(A2_ROW, inverse8[1]);
