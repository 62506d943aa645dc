--- a/design.json
+++ b/design.json
@@ -66,16 +66,15 @@
     "plusargs": [
       "+test=workload",
       "+test=review_scenes",
-      "+test=overflow",
-      "+test=malformed",
-      "+test=config",
-      "+test=degenerate",
+      "+test=cases +list=overflow,malformed,config,degenerate",
       "+test=backpressure +seed=7",
       "+test=tables +seed=11",
       "+test=reset_core",
       "+test=reset_ahb",
       "+test=reset_both +seed=3 +verilator+rand+reset+2",
-      "+test=backpressure +case=review_scenes +seed=5"
+      "+test=backpressure +case=review_scenes +seed=5",
+      "+test=late",
+      "+test=backpressure +case=late_scale +seed=13"
     ]
   },
   "spec": "doc/plan.rst",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -338,7 +338,7 @@
 0x084        GROUND_THRESH     RW     0x00000014   [15:0] ground threshold of the label pass
 0x088        RUN_BREAK         RW     0x00000032   [15:0] T0, run break threshold; [31:16] reserved
 0x08C        MERGE_THRESH      RW     0x00000032   [15:0] merge threshold
-0x090        RUN_SCALE         RO     0            Reserved for the range-scaled run break
+0x090        RUN_SCALE         RW     0x0000000F   [3:0] k, scale of the range-scaled run break
 0x0A0+8b     DEFAULT_AB0..3    RW     0            [15:0] a, [31:16] b of band b's default plane
 0x0A4+8b     DEFAULT_C0..3     RW     0            [15:0] c of band b's default plane
 0x100        TABLE_CMD         RW     0            [7:0] WORD, [8] TABLE (0 elevation, 1 azimuth),
@@ -359,9 +359,14 @@
 final plane is the default plane. An event in the cycle of a write that clears
 its flag leaves the flag set.
 
-RUN_SCALE reads zero and ignores writes in this revision. The late revision
-places the scale k of the range-scaled run break there, so that software that
-writes RUN_BREAK never changes k.
+RUN_SCALE holds the scale k of the range-scaled run break (Tortosa-PCS plan,
+section 8). A run continues when the range difference is at most
+``T0 + (R >> k)``, with R the range of the new point. k has its own register,
+so software that writes RUN_BREAK never changes it. Its reset value of 15
+keeps the fixed threshold T0 for every range below 327.68 m. Like every
+configuration field, k reaches the core at a commit and is copied by each
+bank when its sector opens. In the base revision RUN_SCALE reads zero and
+ignores writes, so a read after reset tells the two revisions apart.
 
 A table command moves one 128-bit word between TABLE_DATA0..3 and word WORD
 of the elevation or azimuth table. A write command writes TABLE_DATA0..3 to
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -233,12 +233,12 @@
 state memory holds, for each ring, the selected point of the previous column:
 its range, its label and a valid flag.
 
-For ring r of column k with a selected point of range R and label to decide:
+For ring r of column c with a selected point of range R and label to decide:
 
 .. code-block:: none
 
-   cont  = k > 0 and state[r].valid and |R - state[r].range| <= T0
-   below = r > 0 and ring r - 1 of column k has a selected point
+   cont  = c > 0 and state[r].valid and |R - state[r].range| <= T0 + (R >> k)
+   below = r > 0 and ring r - 1 of column c has a selected point
            (range Rb, label Lb) and |R - Rb| <= MERGE_THRESH
 
    if cont:     L = state[r].label
@@ -283,9 +283,9 @@
 that pass was the same sensor's preceding sector (sector number one lower,
 modulo 512), the sector is linked: the ring state then holds that sector's
 column 7. For ring r of column 0 of a linked sector, a selected point with
-``state[r].valid`` and ``|R - state[r].range| <= T0`` sets the continuation
-flag of its label, with the T0 of the sector being labelled. The first sector
-after a core reset is not linked.
+``state[r].valid`` and ``|R - state[r].range| <= T0 + (R >> k)`` sets the
+continuation flag of its label, with the T0 and k of the sector being
+labelled. The first sector after a core reset is not linked.
 
 5.5 Fold
 --------
@@ -444,20 +444,43 @@
 8. Late change
 ==============
 
-The late revision makes the run break range-scaled. With R the range of the
-selected point, the continuation test of section 5.2 becomes
-``|R - state[r].range| <= T0 + (R >> k)``, where k is a 4-bit field. The
-base revision keeps the fixed threshold.
-
-k has a register of its own, RUN_SCALE, which the base reserves (it reads zero
-and ignores writes). A driver that writes RUN_BREAK therefore never changes k.
-In the late revision RUN_SCALE[3:0] resets to 15, which gives the base rule
-for every range below 327.68 m. k is part of the configuration that each bank
-copies when its sector opens, like T0, so a commit during a label pass never
-mixes the T0 of one configuration with the k of another. The threshold is
-computed from R before the ring state is read, so the change does not lengthen
-the run-break path, which keeps at least 100 ps of setup slack at SS in the
-base for it.
+This document describes the late revision, whose run break is range-scaled.
+With R the range of the selected point (16 bits, unsigned) and k the 4-bit
+scale, the continuation tests of sections 5.2 and 5.4 use the threshold
+``T0 + (R >> k)``. The base revision keeps the fixed threshold T0.
+
+The threshold is an exact unsigned sum of 17 bits, at most 131,070, and is
+never truncated. A range difference never exceeds 65,534, so a threshold
+clamped to 65,535 would give the same results, but a 16-bit sum that wraps
+would not. With k = 15 the threshold is T0 below R = 32,768 (327.68 m) and
+T0 + 1 from there on, which is the base rule for every range below 327.68 m.
+
+k has a register of its own, RUN_SCALE, so a driver that writes RUN_BREAK
+never changes k. RUN_SCALE[3:0] resets to 15. k is part of the configuration
+that each bank copies when its sector opens, like T0, so a commit during a
+label pass never mixes the T0 of one configuration with the k of another.
+
+The run former forms the window from R - T to R + T, clamped to 0 and
+65,535, in the stage before the ring-state read, as the base does with T =
+T0. The scaled range R >> k is registered beside R as class_scaled. It is
+loaded at every edge from the values that R and k take at that edge, so it
+needs no enable and always equals R >> k, and the shifter works in the
+ground-test stage, on the range that the ground test selects. The window
+stage forms the bounds R + T and R - T from three terms, R, T0 and the
+scaled range, in 18 bits, and clamps them as the base does, so a threshold
+over 65,535 opens the window to every range. In the netlist the three terms
+meet in one row of full adders ahead of the window's own carry chains, so
+each chain keeps its two-term form and gains one adder delay. The path from
+the ring-state read data to the decision meets only the same two comparators
+as in the base, which keeps 294.5 ps of setup slack at SS there.
+
+The change adds four register bits on hclk, four in the held commit data,
+four in the core shadow, four in each bank's copy, four in the run former,
+and 16 for the scaled range, 40 flops in all, with one 16-bit shifter and
+one row of full adders for each bound. k is the first member of the
+configuration structure, so no register bit of the base changes its place.
+The new flops are clocked like their neighbours in the same structures, so
+no clock gate is added.
 
 9. Floorplan
 ============
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -152,6 +152,35 @@
     return True
 
 
+def check_run_scale(failures):
+    # The wall of the pedestrian scene, 30 m away and stepping 80 cm a column,
+    # is broken in every column by T0 alone, kept whole with k = 5, and joined
+    # to the pedestrian at 10 m with k = 0.
+    passed = True
+    for run_scale, wall_whole, joined in ((15, False, False), (5, True, False), (0, True, True)):
+        settings = cases.base_settings()
+        settings[model.RUN_SCALE] = run_scale
+        frame = cases.pedestrian_and_wall(random.Random(800))
+        engine = run_scene(frame, 0, settings=settings)
+        roots = roots_of(sectors_of(engine)[0]["records"])
+        wall = {}
+        near = set()
+        for last, data in engine.label_beats:
+            for index in range(2):
+                if field(data, 16 + 2 * index, 2) != model.CLASS_LABELLED:
+                    continue
+                root = roots[field(data, 8 * index, 8)]
+                if frame.ranges[field(data, 27, 3)][2 * field(data, 20, 7) + index] < 2000:
+                    near.add(root)
+                else:
+                    wall[root] = wall.get(root, 0) + 1
+        largest = max(wall.values()) / sum(wall.values())
+        if (largest >= 0.9) != wall_whole or bool(near & set(wall)) != joined:
+            passed = fail(failures, f"k = {run_scale}: largest wall cluster {largest:.2f} of the wall,"
+                                    f" pedestrian roots {sorted(near)}, wall roots {sorted(wall)}")
+    return passed
+
+
 CHECKS = [
     ("plane recovery", check_plane_recovery),
     ("clean ground sectors", check_ground_sector),
@@ -159,6 +188,7 @@
     ("empty band takes its default plane", check_default_plane),
     ("254 and 255 runs", check_overflow),
     ("chain scene joins one cluster", check_chain),
+    ("range-scaled run break", check_run_scale),
 ]
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -16,7 +16,7 @@
 import pcs_model as model
 from pcs_model import (BAND_EDGE0, BAND_EDGE1, CTRL, COMMIT, DEFAULT_AB, DEFAULT_C,
                        GROUND_THRESH, INTENSITY_MIN, MERGE_THRESH, MOUNT_HEIGHT,
-                       RESID_THRESH, RUN_BREAK, SEED_HEIGHT)
+                       RESID_THRESH, RUN_BREAK, RUN_SCALE, SEED_HEIGHT)
 
 ROOT = Path(__file__).resolve().parent.parent
 CASES = ROOT / "tests" / "cases"
@@ -892,6 +892,133 @@
     return settings, body
 
 
+# ----------------------------------------------------------------------------
+# Range-scaled run break
+# ----------------------------------------------------------------------------
+
+def pedestrian_and_wall(rng, sensor=0):
+    # The wall steps away by about 80 cm a column, more than T0 but well
+    # within T0 + (R >> 5) at 30 m.
+    scene = Scene(sensor, Ground([0.0, 0.0, 0.0, 0.0]))
+    scene.add(pedestrian(1000, range(2, 6)), wall(3000, 600, slope=80.0))
+    return render(scene, rng)
+
+
+def block_frame(blocks):
+    # blocks holds (rings, even-column range, odd-column range), lowest first
+    ranges = [[] for _ in range(8)]
+    for rings, even, odd in blocks:
+        for column in range(8):
+            ranges[column] += [odd if column % 2 else even] * rings
+    return range_frame(ranges)
+
+
+def second_return_frame(blocks):
+    # As block_frame, with each range on the second return and none on the
+    # first, so the run point of every ring is its second return
+    first = block_frame(blocks)
+    frame = Frame()
+    for column in range(8):
+        for ring in range(128):
+            frame.set(column, ring, 1, first.ranges[column][2 * ring], first.intensity[column][2 * ring])
+    return frame
+
+
+def far_settings(run_break, run_scale):
+    # A default plane far above every point, so all returns of ranges up to
+    # 655 m are obstacles.
+    settings = obstacle_settings()
+    for band in range(4):
+        settings[DEFAULT_C + 8 * band] = pack16(32000)
+    settings[RUN_BREAK] = run_break
+    settings[MERGE_THRESH] = 45
+    settings[RUN_SCALE] = run_scale
+    return settings
+
+
+def case_late_scale():
+    seed = 99
+    body = Stimulus()
+    rng = lambda index: random.Random(seed * 100 + index)
+
+    # k at reset keeps the base rule, so the wall breaks every column
+    body.sector(0, 60, pedestrian_and_wall(rng(1)))
+
+    # k = 5 keeps the wall in one run, and the pedestrian stays apart. RUN_BREAK
+    # is written again after RUN_SCALE, as a driver of the base would.
+    scaled = base_settings()
+    scaled[RUN_SCALE] = 5
+    body.configure(scaled)
+    body.write(RUN_BREAK, scaled[RUN_BREAK])
+    body.commit()
+    body.sector(0, 61, pedestrian_and_wall(rng(2)))
+
+    # k = 0 joins the pedestrian to the wall behind it
+    wide = base_settings()
+    wide[RUN_SCALE] = 0
+    body.configure(wide)
+    body.commit()
+    body.sector(0, 62, pedestrian_and_wall(rng(3)))
+
+    # Steps of T0 + 1 beyond 327.68 m continue with k = 15, and below it they
+    # break. From 32,767 to 32,823 the shift changes, so the run breaks and
+    # continues in turn.
+    body.configure(far_settings(55, 15))
+    body.commit()
+    body.sector(5, 100, block_frame([(32, 40000, 40056), (32, 30000, 30056),
+                                     (32, 32767, 32823), (32, 65535, 65479)]))
+
+    # With T0 = 40,000 and k = 0 the threshold passes 65,535, and only a
+    # 17-bit sum continues these runs.
+    body.configure(far_settings(40000, 0))
+    body.commit()
+    body.sector(5, 101, block_frame([(64, 65000, 40000), (64, 100, 65535)]))
+
+    # Steps of 100 at 30 m and 70 at 10 m on the second return alone
+    # continue only with its own range scaled, and break with T0 = 55 alone.
+    body.configure(far_settings(55, 5))
+    body.commit()
+    body.sector(5, 102, second_return_frame([(64, 3000, 3100), (64, 1000, 1070)]))
+
+    # Back to k = 15 by a write of the reset value
+    body.configure(base_settings() | {RUN_SCALE: 15})
+    body.commit()
+    body.sector(0, 63, pedestrian_and_wall(rng(4)))
+    return base_settings(), body
+
+
+def case_late_config():
+    body = Stimulus()
+
+    # Block steps of 100 at 30 m and of 70 at 10 m continue with T0 = 55 and
+    # k = 5. T0 = 55 with k = 15 breaks both, and T0 = 20 with k = 5 breaks
+    # the second, so a sector that mixes the two settings shows.
+    frame = block_frame([(64, 3000, 3100), (64, 1000, 1070)])
+    before = obstacle_settings(55)
+    before[MERGE_THRESH] = 45
+    before[RUN_SCALE] = 5
+    after = dict(before)
+    after[RUN_BREAK] = 20
+    after[RUN_SCALE] = 15
+
+    # The commit of T0 and k falls in the label pass of sector 200, with
+    # sector 201 already open in the other bank.
+    body.sector(2, 200, frame)
+    body.sector(2, 201, frame)
+    body.idle(LATE_COMMIT_IDLE)
+    body.write(RUN_BREAK, after[RUN_BREAK])
+    body.write(RUN_SCALE, after[RUN_SCALE])
+    body.commit()
+    body.sector(2, 202, frame)
+    return before, body
+
+
+# The label pass of a sector starts about 130 cycles after the next sector
+# has filled, and lasts about 2,000 cycles when every ring opens or
+# continues a run.
+LATE_COMMIT_IDLE = 600
+
+
 def case_bp():
     body = Stimulus()
     random_sectors(body, 77, [(0, 10, "street"), (3, 11, "trees"), (6, 12, "parking"), (0, 11, "street")])
@@ -935,6 +1062,11 @@
      "Bands of 0 to 3 points, points on a line, fits without seed points and a sector without any return."),
     ("bp", case_bp, "Four urban sectors for backpressure on both output streams."),
     ("short", case_short, "Three urban sectors for the reset tests."),
+    ("late_scale", case_late_scale,
+     "Range-scaled run break: a pedestrian at 10 m before a wall at 30 m with k at reset, 5, 0 and 15 again, "
+     "steps of T0 + 1 on both sides of 327.68 m, and a threshold past 65,535."),
+    ("late_config", case_late_config,
+     "A commit of T0 and k in the label pass of one sector, with the next sector already open."),
 ]
 
 
--- a/model/pcs_model.py
+++ b/model/pcs_model.py
@@ -25,14 +25,14 @@
 GROUND_THRESH   = 0x084
 RUN_BREAK       = 0x088
 MERGE_THRESH    = 0x08C
+RUN_SCALE       = 0x090
 DEFAULT_AB      = 0x0A0
 DEFAULT_C       = 0x0A4
 TABLE_CMD       = 0x100
 TABLE_DATA      = 0x104
 
 # Writable registers with their reset values and write masks. Writes to any
-# other address, IRQ_STATUS, IRQ_ENABLE and RUN_SCALE included, change no
-# output.
+# other address, IRQ_STATUS and IRQ_ENABLE included, change no output.
 CONFIG_REGISTERS = {
     CTRL:          (0x00000000, 0x00000001),
     INTENSITY_MIN: (0x00000000, 0x000000FF),
@@ -42,6 +42,7 @@
     GROUND_THRESH: (0x00000014, 0x0000FFFF),
     RUN_BREAK:     (0x00000032, 0x0000FFFF),
     MERGE_THRESH:  (0x00000032, 0x0000FFFF),
+    RUN_SCALE:     (0x0000000F, 0x0000000F),
 }
 for _sensor in range(8):
     CONFIG_REGISTERS[MOUNT_HEIGHT + 4 * _sensor] = (0, 0x0000FFFF)
@@ -122,6 +123,7 @@
         self.resid = registers[RESID_THRESH] & 0xFFFF
         self.ground = registers[GROUND_THRESH] & 0xFFFF
         self.run_break = registers[RUN_BREAK] & 0xFFFF
+        self.run_scale = registers[RUN_SCALE] & 0xF
         self.merge = registers[MERGE_THRESH] & 0xFFFF
         self.default = []
         for b in range(4):
@@ -129,6 +131,9 @@
             c = registers[DEFAULT_C + 8 * b]
             self.default.append((signed(ab), signed(ab >> 16), signed(c)))
 
+    def break_threshold(self, distance):
+        return self.run_break + (distance >> self.run_scale)
+
     def band(self, distance):
         for band, edge in enumerate(self.edges):
             if distance < edge:
@@ -503,8 +508,9 @@
                 else:
                     distance = word[selected][3]
                     previous_state = state[ring]
+                    threshold = config.break_threshold(distance)
                     cont = (column > 0 and previous_state is not None
-                            and abs(distance - previous_state[0]) <= config.run_break)
+                            and abs(distance - previous_state[0]) <= threshold)
                     near_below = below is not None and abs(distance - below[0]) <= config.merge
 
                     if cont:
@@ -523,7 +529,7 @@
                     classes[selected] = CLASS_LABELLED
                     account(label, word[selected])
                     if (column == 0 and linked and previous_state is not None
-                            and abs(distance - previous_state[0]) <= config.run_break):
+                            and abs(distance - previous_state[0]) <= threshold):
                         boxes[label][7] = True
 
                     other = 1 - selected
--- a/rtl/pcs_ahb_regs.sv
+++ b/rtl/pcs_ahb_regs.sv
@@ -65,6 +65,7 @@
   localparam logic [9:0] ADDR_GROUND_THRESH   = 10'h021;
   localparam logic [9:0] ADDR_RUN_BREAK       = 10'h022;
   localparam logic [9:0] ADDR_MERGE_THRESH    = 10'h023;
+  localparam logic [9:0] ADDR_RUN_SCALE       = 10'h024;
   localparam logic [9:0] ADDR_DEFAULT_PLANE   = 10'h028;
   localparam logic [9:0] ADDR_TABLE_CMD       = 10'h040;
   localparam logic [9:0] ADDR_TABLE_DATA      = 10'h041;
@@ -277,6 +278,8 @@
             config_q.run_break <= ahb_hwdata[15:0];
           ADDR_MERGE_THRESH:
             config_q.merge_thresh <= ahb_hwdata[15:0];
+          ADDR_RUN_SCALE:
+            config_q.run_scale <= ahb_hwdata[3:0];
           [ADDR_DEFAULT_PLANE : ADDR_DEFAULT_PLANE + 10'd7]:
             if (addr_q[0]) begin
               config_q.default_plane[plane_index].c <= ahb_hwdata[15:0];
@@ -347,6 +350,8 @@
         ahb_hrdata[15:0] = config_q.run_break;
       ADDR_MERGE_THRESH:
         ahb_hrdata[15:0] = config_q.merge_thresh;
+      ADDR_RUN_SCALE:
+        ahb_hrdata[3:0] = config_q.run_scale;
       [ADDR_DEFAULT_PLANE : ADDR_DEFAULT_PLANE + 10'd7]:
         if (addr_q[0])
           ahb_hrdata[15:0] = config_q.default_plane[plane_index].c;
--- a/rtl/pcs_ingest.sv
+++ b/rtl/pcs_ingest.sv
@@ -350,9 +350,10 @@
 
   // Plane, threshold and enable fields belong to the fit and label passes
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [256:0]   unused_cfg;
-  assign unused_cfg = {fill_cfg.default_plane, fill_cfg.merge_thresh, fill_cfg.run_break,
-                       fill_cfg.ground_thresh, fill_cfg.resid_thresh, fill_cfg.enable};
+  logic [260:0]   unused_cfg;
+  assign unused_cfg = {fill_cfg.default_plane, fill_cfg.merge_thresh, fill_cfg.run_scale,
+                       fill_cfg.run_break, fill_cfg.ground_thresh, fill_cfg.resid_thresh,
+                       fill_cfg.enable};
   /* verilator lint_on UNUSEDSIGNAL */
 
   // ==========================================================================
--- a/rtl/pcs_pkg.sv
+++ b/rtl/pcs_pkg.sv
@@ -27,6 +27,7 @@
 
   // Configuration, as committed from hclk and copied per bank
   typedef struct packed {
+    logic [3:0]         run_scale;
     plane_t [3:0]       default_plane;
     logic [15:0]        merge_thresh;
     logic [15:0]        run_break;
@@ -41,6 +42,7 @@
 
   // Configuration reset values, as the register table
   localparam pcs_cfg_t CFG_RESET = '{
+    run_scale     : 4'd15,
     default_plane : '0,
     merge_thresh  : 16'd50,
     run_break     : 16'd50,
--- a/rtl/pcs_run_former.sv
+++ b/rtl/pcs_run_former.sv
@@ -62,6 +62,7 @@
   logic               accept_start;
   logic [15:0]        ground_thresh;
   logic [15:0]        run_break;
+  logic [3:0]         run_scale;
   logic [15:0]        merge_thresh;
   logic [2:0][15:0]   band_edge;
   fit_result_t        fit;
@@ -80,6 +81,7 @@
     if (accept_start) begin
       ground_thresh   <= lbl_cfg.ground_thresh;
       run_break       <= lbl_cfg.run_break;
+      run_scale       <= lbl_cfg.run_scale;
       merge_thresh    <= lbl_cfg.merge_thresh;
       band_edge       <= lbl_cfg.band_edge;
       fit             <= lbl_fit;
@@ -316,6 +318,7 @@
   logic [1:0]         class_use;
   logic               class_selected;
   logic [15:0]        class_range;
+  logic [15:0]        class_scaled;
   logic [1:0]         class_points;
   logic [1:0]         class_ground;
   logic               class_unclustered;
@@ -324,6 +327,8 @@
   logic [1:0]         point_ground;
   logic [1:0]         point_obstacle;
   logic [1:0]         point_use;
+  logic [15:0]        range_select;
+  logic [15:0]        range_next;
   logic signed [19:0] ground_limit;
   logic [95:0]        both_box;
 
@@ -349,6 +354,29 @@
     point_use[1] = point_obstacle[1] && (!point_obstacle[0] || height_close);
   end
 
+  assign range_select = point_obstacle[0] ? height_point[0][63:48] :
+                        point_obstacle[1] ? height_point[1][63:48] : 16'd0;
+
+  // The scaled range is loaded at every edge from the value that class_range
+  // takes at that edge, so it needs no enable of its own. It shifts by the k
+  // of the cycle before, which differs from the present k only in the cycle
+  // after a sector starts, when the class stage is always empty (the
+  // testbench asserts it).
+  assign range_next = !stall && height_valid ? range_select : class_range;
+
+  always_ff @(posedge clk)
+    class_scaled <= range_next >> run_scale;
+
+  // Assertions wait for the first reset, because the flops power up random.
+  // Only an assertion's action writes checks_on, so it leaves no logic.
+  bit checks_on = 1'b0;
+
+  always_ff @(posedge clk)
+    assert (rst_n !== 1'b0) else checks_on <= 1'b1;
+
+  a_scale_settled: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
+    accept_start |-> !height_valid && !class_valid);
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       class_valid <= 1'b0;
@@ -361,8 +389,7 @@
       class_word        <= height_word;
       class_use         <= point_use;
       class_selected    <= point_obstacle != 2'b00;
-      class_range       <= point_obstacle[0] ? height_point[0][63:48] :
-                           point_obstacle[1] ? height_point[1][63:48] : 16'd0;
+      class_range       <= range_select;
       class_points      <= 2'(point_use[0]) + 2'(point_use[1]);
       class_ground      <= point_ground;
       class_unclustered <= point_obstacle[0] && point_obstacle[1] && !height_close;
@@ -425,10 +452,11 @@
 
   assign ring_label = state_word[0] ? ring_read_data[55:48] : ring_read_data[23:16];
 
-  // The window R - T to R + T is registered a stage ahead of the ring-state
-  // read, so the read data meets only two comparators before decide_match.
-  // The threshold may use only the point's own range and the bank's settings.
-  assign break_threshold = 17'(run_break);
+  // The window R - T to R + T, with T = T0 + (R >> k), is registered a stage
+  // ahead of the ring-state read, so the read data meets only two comparators
+  // before decide_match. T has 17 bits and the bounds 18, so a threshold over
+  // 65,535 clamps the window to every range.
+  assign break_threshold = 17'(run_break) + 17'(class_scaled);
   assign break_low       = 18'(class_range) - 18'(break_threshold);
   assign break_high      = 18'(class_range) + 18'(break_threshold);
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -108,7 +108,8 @@
 tables         short          Reset values, writable and reserved bits, read-only and
                               unmapped addresses, ignored address bits, a read in the cycle
                               after a write, ERROR for every size but 32 bits (two cycles, no
-                              effect), CTRL.COMMIT reading 0, RUN_SCALE, six words of each
+                              effect), CTRL.COMMIT reading 0, RUN_SCALE and RUN_BREAK writes
+                              leaving each other's fields, six words of each
                               table written and read back with TABLE_CMD, then the short case
                               with its last descriptor beat held (STATUS.IDLE must read 0)
                               and each IRQ_STATUS flag cleared by W1C with irq following
@@ -125,6 +126,11 @@
                               400. The streams keep flowing and match. A write and a
                               read-back start in the first hclk cycle after the reset, and
                               every register shows its reset value.
+late_scale     late_scale     RUN_SCALE reads 15 after reset, then every beat and register of
+                              the range-scaled run break at k = 15, 5 and 0, near 327.68 m,
+                              with a threshold above 65,535 and on the second return alone
+late_config    late_config    Every beat and register, with the commit of T0 and k required
+                              to end within the first sector's 1,024 label beats
 reset_both     review_scenes  Both resets together for exactly 40 ns from a random start.
                               A first-cycle write and read-back, reset values, then each
                               reset alone in every cycle of a table write, a commit and a
@@ -227,6 +233,11 @@
         degenerate (default planes)
 R11     none, a floorplan finding
 R12     every case run (SOLVE_GAP_MAX at most 160), workload and degenerate
+R13     every run of the base cases, with RUN_SCALE left at its reset value, and
+        the first sector of late_scale
+S3      tables (RUN_SCALE kept through RUN_BREAK writes) and late_scale (RUN_BREAK
+        written after RUN_SCALE before the commit of k = 5)
+S6      late_config (a commit of T0 and k in a label pass, next sector open)
 ======= ============================================================================
 
 7. Running
--- a/tb/pcs_tb.sv
+++ b/tb/pcs_tb.sv
@@ -700,6 +700,27 @@
     play_case(name, 0);
   endtask
 
+  // The cases of a comma-separated list, each from its own reset, so that
+  // several short cases share one run
+  task automatic run_cases(input string list);
+    int start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (start > 0)
+          assert_resets();
+        run_case(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endtask
+
+  // Both resets low again between two tests of one run, once the design has
+  // gone idle, as at the start of a run
+  task automatic assert_resets();
+    @(posedge hclk_drive);
+    core_rst_n = 1'b0;
+    hresetn    = 1'b0;
+  endtask
+
   // --------------------------------------------------------------------------
   // Workload and throughput
   // --------------------------------------------------------------------------
@@ -827,10 +848,20 @@
       u_ahb.write(UNMAPPED[i], 32'hFFFF_FFFF);
       u_ahb.expect_read(UNMAPPED[i], 32'h0, "unmapped address after a write");
     end
+
+    // RUN_BREAK and RUN_SCALE writes leave each other alone
     u_ahb.write(RUN_BREAK, 32'hFFFF_FFFF);
     u_ahb.expect_read(RUN_BREAK, 32'h0000_FFFF, "RUN_BREAK reserved bits");
-    u_ahb.expect_read(RUN_SCALE, 32'h0, "RUN_SCALE after a RUN_BREAK write");
-    u_ahb.write(RUN_BREAK, 32'h0000_0032);
+    u_ahb.expect_read(RUN_SCALE, 32'h0000_000F, "RUN_SCALE after a RUN_BREAK write");
+    u_ahb.write(RUN_SCALE, 32'h0000_0005);
+    u_ahb.write(RUN_BREAK, 32'h0000_0000);
+    u_ahb.expect_read(RUN_SCALE, 32'h0000_0005, "RUN_SCALE after a RUN_BREAK write of 0");
+    u_ahb.write(RUN_BREAK, 32'hFFF0_0032);
+    u_ahb.expect_read(RUN_SCALE, 32'h0000_0005, "RUN_SCALE after a RUN_BREAK write");
+    u_ahb.write(RUN_SCALE, 32'hFFFF_FFF0);
+    u_ahb.expect_read(RUN_BREAK, 32'h0000_0032, "RUN_BREAK after a RUN_SCALE write");
+    u_ahb.expect_read(RUN_SCALE, 32'h0000_0000, "RUN_SCALE reserved bits");
+    u_ahb.write(RUN_SCALE, 32'h0000_000F);
 
     // Address bits [1:0] are ignored
     u_ahb.expect_read(12'h003, ID_VALUE, "ID at byte 3");
@@ -1324,6 +1355,42 @@
     play_case("review_scenes", 0);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Range-scaled run break
+  // --------------------------------------------------------------------------
+
+  task automatic run_late_scale();
+    power_on_reset();
+    u_ahb.expect_read(RUN_SCALE, 32'h0000_000F, "RUN_SCALE after reset");
+    play_case("late_scale", 0);
+  endtask
+
+  // The last commit of the case must end while the first sector's labels
+  // leave, so that it falls in that label pass with the next sector open.
+  task automatic run_late_config();
+    int commit_index = -1;
+    int labels_before;
+
+    power_on_reset();
+    load_case("late_config");
+    for (int i = 1; i <= stim_count; i++)
+      if (stim[i][159:156] == 4'd2 && stim[i][139:128] == CTRL && stim[i][1])
+        commit_index = i - 1;
+    if (commit_index < 0)
+      bench_fail("late_config: the case holds no commit");
+
+    play(0, commit_index);
+    labels_before = u_lbl.transfers;
+    play(commit_index, commit_index + 1);
+    $display("late_config: commit from label beat %0d to %0d of the first sector",
+             labels_before, u_lbl.transfers);
+    if (labels_before < 1 || u_lbl.transfers > 1023)
+      bench_fail($sformatf("late_config: commit ended at label beat %0d, outside the first label pass (1 to 1023)",
+                           u_lbl.transfers));
+    play(commit_index + 1, stim_count);
+    finish_case(0);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1353,6 +1420,14 @@
       "reset_core":    run_reset_core();
       "reset_ahb":     run_reset_ahb();
       "reset_both":    run_reset_both();
+      "late_scale":    run_late_scale();
+      "late_config":   run_late_config();
+      "late":          begin run_late_scale(); assert_resets(); run_late_config(); end
+      "cases":         begin
+                         string list = "overflow,malformed,config,degenerate";
+                         void'($value$plusargs("list=%s", list));
+                         run_cases(list);
+                       end
       default:         bench_fail($sformatf("unknown test %s", test));
     endcase
 
--- a/tb/pcs_tb_pkg.sv
+++ b/tb/pcs_tb_pkg.sv
@@ -94,7 +94,7 @@
     '{GROUND_THRESH,   RW,  32'h0000_0014,    32'h0000_FFFF},
     '{RUN_BREAK,       RW,  32'h0000_0032,    32'h0000_FFFF},
     '{MERGE_THRESH,    RW,  32'h0000_0032,    32'h0000_FFFF},
-    '{RUN_SCALE,       RO,  32'h0000_0000,    32'h0000_0000},
+    '{RUN_SCALE,       RW,  32'h0000_000F,    32'h0000_000F},
     '{12'h0A0,         RW,  32'h0000_0000,    32'hFFFF_FFFF},
     '{12'h0A4,         RW,  32'h0000_0000,    32'h0000_FFFF},
     '{12'h0A8,         RW,  32'h0000_0000,    32'hFFFF_FFFF},
--- a/tb/unit/pcs_control_tb.sv
+++ b/tb/unit/pcs_control_tb.sv
@@ -535,6 +535,7 @@
     write_reg(ADDR_GROUND_THRESH, {16'($urandom), value.ground_thresh});
     write_reg(ADDR_RUN_BREAK, {16'($urandom), value.run_break});
     write_reg(ADDR_MERGE_THRESH, {16'($urandom), value.merge_thresh});
+    write_reg(ADDR_RUN_SCALE, {28'($urandom), value.run_scale});
     for (int band = 0; band < 4; band++) begin
       write_reg(ADDR_DEFAULT_PLANE + 12'(8 * band), {value.default_plane[band].b, value.default_plane[band].a});
       write_reg(ADDR_DEFAULT_PLANE + 12'(8 * band + 4), {16'($urandom), value.default_plane[band].c});
@@ -553,6 +554,7 @@
     expect_reg(ADDR_GROUND_THRESH, {16'h0, value.ground_thresh});
     expect_reg(ADDR_RUN_BREAK, {16'h0, value.run_break});
     expect_reg(ADDR_MERGE_THRESH, {16'h0, value.merge_thresh});
+    expect_reg(ADDR_RUN_SCALE, {28'h0, value.run_scale});
     for (int band = 0; band < 4; band++) begin
       expect_reg(ADDR_DEFAULT_PLANE + 12'(8 * band), {value.default_plane[band].b, value.default_plane[band].a});
       expect_reg(ADDR_DEFAULT_PLANE + 12'(8 * band + 4), {16'h0, value.default_plane[band].c});
@@ -827,7 +829,6 @@
     expect_reg(ADDR_IRQ_STATUS, 32'h0);
     expect_reg(ADDR_IRQ_ENABLE, 32'h0);
     expect_cfg(CFG_RESET);
-    expect_reg(ADDR_RUN_SCALE, 32'h0);
     expect_reg(ADDR_TABLE_CMD, 32'h0);
     expect_table_data('0);
     // Counters are refreshed once the core runs
@@ -876,8 +877,6 @@
     // Read-only registers ignore writes
     write_reg(ADDR_ID, 32'h0);
     expect_reg(ADDR_ID, 32'h5043_5301);
-    write_reg(ADDR_RUN_SCALE, 32'hFFFF_FFFF);
-    expect_reg(ADDR_RUN_SCALE, 32'h0);
     write_reg(ADDR_SECTOR_COUNT, 32'hFFFF_FFFF);
     read_reg(ADDR_SECTOR_COUNT, data);
     if (data == 32'hFFFF_FFFF)
