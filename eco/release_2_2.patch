--- a/rtl/edi_cfg.sv
+++ b/rtl/edi_cfg.sv
@@ -196,7 +196,7 @@
   always_comb begin
     read_value = 32'd0;
     if (sel_id) begin
-      read_value = 32'h0ED1_0001;
+      read_value = 32'h0ED1_0002;
     end
     if (sel_x_step) begin
       read_value[12:0] = x_step;
--- a/rtl/edi_span_seq.sv
+++ b/rtl/edi_span_seq.sv
@@ -49,7 +49,8 @@
   // SPAN PORT REGISTERS
   logic        span_valid_q;
   logic        span_offer_q;
-  logic [59:0] span_data_q;          // bits 63:60 are reserved
+  logic [59:0] span_data_q;
+  logic        span_plain_q;         // bit 60; bits 63:61 are reserved
   logic        span_data_clk;
   logic        span_taken;
 
@@ -76,6 +77,13 @@
     span_data_q <= span_data[59:0];
   end
 
+  // PLAIN loads on every edge, so that it needs neither the span_ready gate
+  // nor a reset. An entry reads it only when a span is taken, one cycle after
+  // span_data_q loaded the same request.
+  always_ff @(posedge core_clk) begin
+    span_plain_q <= span_data[60];
+  end
+
   assign span_taken = span_valid_q & span_offer_q;
 
   // BANK FIELDS
@@ -382,7 +390,7 @@
       row_west <= request_y0[11:0];
       row_east <= {4'd0, request_y0[11:0]} + {bank_y_step, 3'd0};
       y_step <= bank_y_step;
-      threshold <= bank_threshold;
+      threshold <= bank_threshold | {span_plain_q, 12'd0};
       stretch <= bank_stretch;
     end
 
--- a/model/edi_model.py
+++ b/model/edi_model.py
@@ -4,7 +4,7 @@
 import os
 import random
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 from fractions import Fraction
 
 
@@ -15,6 +15,10 @@
 SAMPLES_PER_BEAT = 4
 WORD_MASK = 0xFFFFFFFF
 
+# A PLAIN span's entry takes the threshold with this bit set, which lies above
+# every magnitude that the gradient can give (the self-test proves it).
+PLAIN_THRESHOLD_BIT = 1 << 12
+
 TAP_OFFSETS = (
     (0, -1), (1, -1),
     (-1, 0), (0, 0), (1, 0), (2, 0),
@@ -196,13 +200,30 @@
     x0: int
     y0: int
     width: int
+    plain: int = 0
+    reserved: int = 0                   # bits 63:61, ignored
 
     @classmethod
     def decode(cls, data):
-        return cls(x0=data & 0xFFFFFF, y0=(data >> 24) & 0xFFFFFF, width=((data >> 48) & 0xFFF) + 1)
+        return cls(x0=data & 0xFFFFFF, y0=(data >> 24) & 0xFFFFFF, width=((data >> 48) & 0xFFF) + 1,
+                   plain=(data >> 60) & 1, reserved=(data >> 61) & 7)
 
     def encode(self):
-        return self.x0 | (self.y0 << 24) | ((self.width - 1) << 48)
+        return (self.x0 | (self.y0 << 24) | ((self.width - 1) << 48) | ((self.plain & 1) << 60)
+                | ((self.reserved & 7) << 61))
+
+
+def span_registers(regs, span):
+    """Registers as the span's entry holds them, with the threshold raised for a PLAIN span."""
+    if not span.plain:
+        return regs
+    return replace(regs, threshold=regs.threshold | PLAIN_THRESHOLD_BIT)
+
+
+def reserved_noise(spans, name):
+    """The spans with random values in the reserved bits, the same for every run of the generator."""
+    rng = random.Random("reserved bits of " + name)
+    return [replace(span, reserved=rng.randrange(8)) for span in spans]
 
 
 def sample_x(span, regs, column):
@@ -409,7 +430,8 @@
 def span_samples(image, regs, span):
     """Every sample of a span, as a list over output columns of 16 rows."""
     check_span(span, regs)
-    return [[sample(image, regs, sample_x(span, regs, column), sample_y(span, regs, row)) for row in range(ROWS)]
+    entry = span_registers(regs, span)
+    return [[sample(image, entry, sample_x(span, regs, column), sample_y(span, regs, row)) for row in range(ROWS)]
             for column in range(span.width)]
 
 
@@ -531,6 +553,9 @@
     expect("span y0", span.y0, 0x456789)
     expect("span W", span.width, 0x124)
     expect("span encode", Span(0xABCDEF, 0x456789, 0x124).encode(), 0x0123_4567_89AB_CDEF)
+    expect("span PLAIN", (Span.decode(0x1123_4567_89AB_CDEF).plain, Span.decode(0x1123_4567_89AB_CDEF).reserved), (1, 0))
+    expect("span reserved", (Span.decode(0xE123_4567_89AB_CDEF).plain, Span.decode(0xE123_4567_89AB_CDEF).reserved), (0, 7))
+    expect("span encode PLAIN", Span(0xABCDEF, 0x456789, 0x124, 1, 5).encode(), 0xB123_4567_89AB_CDEF)
     regs = Registers(x_step=0x800, y_step=0x800, width=10, height=8)
     expect("columns", texel_columns(Span(0x1800, 0, 8), regs), list(range(0, 8)))
     expect("columns at right edge", texel_columns(Span(0x8800, 0, 8), regs), list(range(6, 10)))
@@ -608,12 +633,97 @@
                     failures.append(f"flat colour {texel:08x} at ({x:#x}, {y:#x}) gave {record.result:08x}")
     print(f"flat images: {flat_samples} samples, largest channel error {worst} LSB")
 
+    # PLAIN spans
+    failures.extend(plain_selftest())
+
     for failure in failures[:20]:
         print("FAIL " + failure)
     print(f"selftest: {len(failures)} failures")
     return 1 if failures else 0
 
 
+def plain_selftest():
+    """PLAIN raises the threshold by bit 12, which must silence every magnitude that the gradient gives."""
+    failures = []
+    white = 0xFFFFFFFF
+    expect_luma = (luma(0), luma(white))
+    if expect_luma != (0, 255):
+        failures.append(f"luma of black and white is {expect_luma}, expected (0, 255)")
+
+    # Gradient coefficients, probed one texel at a time (G = 2 gives luma 1)
+    regs = Registers(width=5, height=5, threshold=0, stretch_limit=0)
+    coefficients = {}
+    for r in range(5):
+        for c in range(5):
+            image = Image(5, 5, [2 << 8 if index == 5 * r + c else 0 for index in range(25)])
+            record = sample(image, regs, 2 << 12, 2 << 12)
+            coefficients[(r, c)] = (record.gx, record.gy)
+
+    # |gx| + |gy| is the largest of the four sums sx gx + sy gy, each bounded by 255 times
+    # its positive coefficients, and a window of white and black texels reaches it.
+    largest = 0
+    for sx in (1, -1):
+        for sy in (1, -1):
+            positive = [cell for cell, (cx, cy) in coefficients.items() if sx * cx + sy * cy > 0]
+            bound = 255 * sum(sx * coefficients[cell][0] + sy * coefficients[cell][1] for cell in positive)
+            image = Image(5, 5, [white if (index // 5, index % 5) in positive else 0 for index in range(25)])
+            reached = sample(image, regs, 2 << 12, 2 << 12).magnitude
+            if reached != bound:
+                failures.append(f"signs ({sx}, {sy}): bound {bound}, window reaches {reached}")
+            largest = max(largest, bound)
+    if largest != 3060:
+        failures.append(f"largest magnitude {largest}, expected 12 x 255 = 3060")
+    plain_bit = PLAIN_THRESHOLD_BIT.bit_length() - 1
+    if not largest < PLAIN_THRESHOLD_BIT or largest < PLAIN_THRESHOLD_BIT >> 1:
+        failures.append(f"bit {plain_bit} is not the lowest single bit above the largest magnitude {largest}")
+
+    # Every magnitude against every threshold that a PLAIN entry can hold, and against 0x1FFF.
+    # Direction and stretch depend on the threshold only through the strength.
+    plain_thresholds = sorted({bank | PLAIN_THRESHOLD_BIT for bank in range(0x2000)})
+    silenced = all(edge_strength(magnitude, threshold) == 0
+                   for threshold in plain_thresholds for magnitude in range(largest + 1))
+    if not silenced:
+        failures.append(f"a magnitude up to the largest gives a strength above 0 with bit {plain_bit} set")
+    for magnitude in range(largest + 1):
+        if edge_strength(magnitude, 0x1FFF) != 0:
+            failures.append(f"magnitude {magnitude} gives a strength above 0 at threshold 0x1FFF")
+    gradient_limit = 255 * sum(abs(cx) for cx, _ in coefficients.values())
+    gradients = range(-gradient_limit, gradient_limit + 1, 10)
+    if any(edge_direction(gx, gy, 0) != 0 for gx in gradients for gy in gradients):
+        failures.append("strength 0 gives a direction other than 0")
+
+    # Whole samples: a PLAIN span on any bank threshold equals threshold 0x1FFF
+    rng = random.Random(12)
+    mismatches = 0
+    samples = 0
+    for trial in range(40):
+        width = rng.randint(1, 24)
+        height = rng.randint(1, 12)
+        if trial % 2:
+            texels = [rng.choice((0, white)) for _ in range(width * height)]
+        else:
+            texels = [rng.getrandbits(32) for _ in range(width * height)]
+        image = Image(width, height, texels)
+        bank = Registers(width=width, height=height, threshold=rng.randrange(0x2000), stretch_limit=rng.randrange(8))
+        span = Span(rng.randrange(width << 12), rng.randrange(height << 12), 4, plain=1, reserved=rng.randrange(8))
+        ceiling = replace(bank, threshold=0x1FFF)
+        for column in range(span.width):
+            for row in (0, 7, 15):
+                x = sample_x(span, bank, column)
+                y = sample_y(span, bank, row)
+                record = sample(image, span_registers(bank, span), x, y)
+                reference = sample(image, ceiling, x, y)
+                samples += 1
+                if (record.strength, record.direction, record.stretch, record.result) != (0, 0, 0, reference.result):
+                    mismatches += 1
+    if mismatches:
+        failures.append(f"{mismatches} PLAIN samples differ from threshold 0x1FFF")
+    print(f"PLAIN: magnitude 0 to {largest} (12 x 255, reached), strength 0 and direction 0 at all "
+          f"{len(plain_thresholds)} thresholds with bit {plain_bit} set and at 0x1FFF, "
+          f"{samples} samples equal to threshold 0x1FFF, {mismatches} differ")
+    return failures
+
+
 def bounds(step):
     """Scan fx, fy, direction and stretch for the ranges of the weight sum and acc."""
     import numpy
@@ -690,12 +800,12 @@
     span = case.spans[span_index]
     if not 0 <= column < span.width or not 0 <= row < ROWS:
         raise SystemExit(f"column must be 0 to {span.width - 1} and row 0 to {ROWS - 1}")
-    record = sample(case.image, regs, sample_x(span, regs, column), sample_y(span, regs, row))
+    record = sample(case.image, span_registers(regs, span), sample_x(span, regs, column), sample_y(span, regs, row))
 
     print(f"case {case.name}  span {span_index}  column {column}  row {row}")
     print(f"registers  x_step {regs.x_step:#x}  y_step {regs.y_step:#x}  size {regs.width} x {regs.height}"
           f"  threshold {regs.threshold}  stretch_limit {regs.stretch_limit}")
-    print(f"span  x0 {span.x0:#08x}  y0 {span.y0:#08x}  W {span.width}  base_row {base_row(span)}"
+    print(f"span  x0 {span.x0:#08x}  y0 {span.y0:#08x}  W {span.width}  plain {span.plain}  base_row {base_row(span)}"
           f"  row_position {row_position(span, regs, row):#07x}")
     print(f"x {record.x:#09x}  X {record.column}  fx {record.fx:#05x}")
     print(f"y {record.y:#09x}  Y {record.row}  fy {record.fy:#05x}")
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,6 +6,7 @@
 import random
 import sys
 from collections import Counter
+from dataclasses import replace
 
 import edi_model as model
 from edi_model import Case, Image, Span
@@ -121,6 +122,26 @@
     return Image(width, height, texels)
 
 
+def edge_rich_image(rng, width, height, patch=8):
+    """One straight edge per patch at a random angle, a third of them black to white."""
+    texels = [0] * (width * height)
+    for top in range(0, height, patch):
+        for left in range(0, width, patch):
+            angle = math.radians(rng.uniform(0, 180))
+            offset = rng.uniform(-2, 2)
+            if rng.randrange(3) == 0:
+                dark, light = [0] * 4, [255] * 4
+            else:
+                contrast = rng.choice((90, 150, 210))
+                dark = [rng.randrange(256 - contrast) for _ in range(4)]
+                light = [value + contrast for value in dark]
+            for y in range(top, min(top + patch, height)):
+                for x in range(left, min(left + patch, width)):
+                    side = (x - left - patch / 2 + 0.5) * math.cos(angle) + (y - top - patch / 2 + 0.5) * math.sin(angle)
+                    texels[y * width + x] = pack(*(light if side > offset else dark))
+    return Image(width, height, texels)
+
+
 # SPANS
 
 def random_span(rng, image, width):
@@ -135,6 +156,7 @@
 
 # CASES
 
+# Spans 1, 2 and 5 are PLAIN, so the rate is measured across changes in both orders.
 def case_workload():
     rng = random.Random(101)
     image = mixed_image(rng, 96, 40)
@@ -142,7 +164,7 @@
     for index in range(8):
         x0 = fixed((index * 9) % 62) + rng.randrange(ONE)
         y0 = fixed((index * 5) % 34) + rng.randrange(ONE)
-        spans.append(Span(x0, y0, 64))
+        spans.append(Span(x0, y0, 64, plain=int(index in (1, 2, 5))))
     return Case("workload", image, ONE // 2, ONE // 2, 0x40, 4, spans)
 
 
@@ -261,6 +283,66 @@
     return Case("reciprocal_sweep", image, 37, 53, 0, 5, spans)
 
 
+# PLAIN SPANS
+# Consecutive spans go to the sequencer's two entries in turn. The pattern
+# gives both entries every pair of PLAIN and clear spans in a row (clear then
+# clear, clear then PLAIN, and so on), so a bit held by the wrong entry, or
+# read after the next span has replaced it, changes some span's results.
+PLAIN_PATTERN = (0, 0, 0, 1, 1, 0, 1, 1, 0, 1, 0, 1)
+
+
+def check_plain_pattern(pattern):
+    pairs = {(index % 2, pattern[index - 1], pattern[index]) for index in range(1, len(pattern))}
+    if len(pairs) != 8:
+        raise SystemExit(f"PLAIN pattern {pattern} gives {len(pairs)} of the 8 entry and pair combinations")
+
+
+# Only spans whose PLAIN bit changes many results are kept, and PLAIN spans
+# only where some magnitude reaches the threshold with bit 11 set, which a
+# threshold raised by bit 11 alone would not silence.
+def plain_spans(case, rng, pattern, columns, wanted_fraction):
+    regs = case.registers
+    tries = 0
+    for plain in pattern:
+        while True:
+            tries += 1
+            if tries > 2000:
+                raise SystemExit(f"{case.name}: no span found for PLAIN {plain} in {tries} tries")
+            width = rng.choice(columns)
+            x0 = rng.randrange((case.image.width - 2) * ONE)
+            y0 = rng.randrange((case.image.height - 12) * ONE)
+            span = Span(x0, y0, width, plain=plain)
+            clear = [record for column in model.span_samples(case.image, regs, replace(span, plain=0))
+                     for record in column]
+            plain_results = [record.result for column in model.span_samples(case.image, regs, replace(span, plain=1))
+                             for record in column]
+            changed = sum(1 for record, result in zip(clear, plain_results) if record.result != result)
+            strong = sum(1 for record in clear if record.magnitude >= regs.threshold | 0x800)
+            if changed >= wanted_fraction * len(clear) and (not plain or strong > 0):
+                case.spans.append(span)
+                break
+    return case
+
+
+def case_plain_mixed():
+    rng = random.Random(1201)
+    check_plain_pattern(PLAIN_PATTERN)
+    case = Case("plain_mixed", edge_rich_image(rng, 72, 48), fixed(0.75), fixed(0.6), 0x30, 7, [])
+    return plain_spans(case, rng, PLAIN_PATTERN, (6, 10, 16), 0.5)
+
+
+# The bank's threshold has bit 12 set as well as low bits. A sequencer that put
+# PLAIN in place of bit 12 instead of ORing it would give the clear spans
+# threshold 0x10, and one that flipped bit 12 would give it to the PLAIN spans.
+def case_plain_bank_bit12():
+    rng = random.Random(1202)
+    case = Case("plain_bank_bit12", edge_rich_image(rng, 48, 32), fixed(0.5), fixed(0.5), 0x1010, 5, [])
+    low_bits = replace(case, raw_threshold=0x10, spans=[])
+    plain_spans(low_bits, rng, (0, 1, 1, 0, 0, 1), (8, 12), 0.5)
+    case.spans = low_bits.spans
+    return case
+
+
 def all_cases():
     return [
         case_workload(),
@@ -285,6 +367,8 @@
         case_strong_edges("strong_edges", 0),
         case_strong_edges("strong_edges_t8191", 8191),
         case_reciprocal_sweep(),
+        case_plain_mixed(),
+        case_plain_bank_bit12(),
     ]
 
 
@@ -334,11 +418,14 @@
     lines.extend(f"{texel:08x}" for texel in case.image.texels)
 
     for index, span in enumerate(case.spans):
-        lines.append(f"// results span {index}: x0 {span.x0:#08x} y0 {span.y0:#08x} W {span.width}")
+        lines.append(f"// results span {index}: x0 {span.x0:#08x} y0 {span.y0:#08x} W {span.width}"
+                     + (" PLAIN" if span.plain else ""))
         for column in model.span_samples(case.image, regs, span):
             for record in column:
                 lines.append(f"{record.result:08x}")
                 statistics.add(record)
+                if span.plain:
+                    statistics.add_plain(case, record)
 
     path = os.path.join(directory, case.name + ".hex")
     with open(path, "w") as handle:
@@ -359,6 +446,10 @@
         self.acc_min = 0
         self.acc_max = 0
         self.clamped = 0
+        self.plain_samples = Counter()
+        self.plain_magnitude = 0
+        self.plain_strong = 0
+        self.plain_changed = 0
 
     def add(self, record):
         self.samples += 1
@@ -377,6 +468,19 @@
         self.acc_max = max(self.acc_max, *record.acc)
         self.clamped += sum(1 for value in record.unclamped if not 0 <= value <= 255)
 
+    # A PLAIN sample must equal the same sample on threshold 0x1FFF, with strength and direction 0
+    def add_plain(self, case, record):
+        ceiling = model.sample(case.image, replace(case.registers, threshold=0x1FFF), record.x, record.y)
+        if (record.strength, record.direction, record.result) != (0, 0, ceiling.result):
+            raise SystemExit(f"{case.name}: PLAIN sample at ({record.x:#x}, {record.y:#x}) has strength "
+                             f"{record.strength}, direction {record.direction} and result {record.result:08x}, "
+                             f"threshold 0x1FFF gives {ceiling.result:08x}")
+        self.plain_samples[case.name] += 1
+        self.plain_magnitude = max(self.plain_magnitude, record.magnitude)
+        self.plain_strong += record.magnitude >= 2048
+        clear = model.sample(case.image, case.registers, record.x, record.y)
+        self.plain_changed += clear.result != record.result
+
     def missing(self):
         cells = [(0, 0)] + [(direction, strength) for direction in range(4) for strength in range(1, 8)]
         holes = [f"direction {direction} strength {strength}" for direction, strength in cells
@@ -409,6 +513,11 @@
         print(f"samples {self.samples}")
         print(f"weight sum {self.weight_sum_min} to {self.weight_sum_max}, below 1 in {self.below_one} samples")
         print(f"acc {self.acc_min} to {self.acc_max}, channels clamped {self.clamped}")
+        print()
+        print(f"PLAIN samples {sum(self.plain_samples.values())} ("
+              + ", ".join(f"{name} {count}" for name, count in self.plain_samples.items())
+              + f"), each equal to threshold 0x1FFF, {self.plain_changed} differ from the span without PLAIN, "
+              f"magnitude up to {self.plain_magnitude}, {self.plain_strong} at 2048 or more")
 
 
 def main():
@@ -429,6 +538,7 @@
     statistics = Statistics()
     print(f"{'case':20s} {'image':>9s} {'spans':>5s} {'samples':>7s} {'words':>7s}")
     for case in cases:
+        case.spans = model.reserved_noise(case.spans, case.name)
         check_limits(case)
         write_case(case, arguments.out, statistics)
         samples = model.ROWS * sum(span.width for span in case.spans)
--- a/tests/write_cases.py
+++ b/tests/write_cases.py
@@ -260,6 +260,7 @@
 
 def write_case(case, directory):
     regs = case.registers
+    case.spans = model.reserved_noise(case.spans, case.name)
     lines = [
         "// generated by tests/write_cases.py, do not edit",
         f"// case {case.name}: image {case.image.width} x {case.image.height}, x_step {regs.x_step}, "
@@ -285,15 +286,17 @@
     differ = 0
     notes = getattr(case, "notes", None)
     for index, span in enumerate(case.spans):
-        lines.append(f"// results span {index}: x0 {span.x0:#08x} y0 {span.y0:#08x} W {span.width}")
+        lines.append(f"// results span {index}: x0 {span.x0:#08x} y0 {span.y0:#08x} W {span.width}"
+                     + (" PLAIN" if span.plain else ""))
         if notes:
             lines.append(f"// {notes[index]}")
+        entry = model.span_registers(regs, span)
         for column in range(span.width):
             x = model.sample_x(span, regs, column)
             for row in range(model.ROWS):
                 y = model.sample_y(span, regs, row)
-                result = sample_result(case.image, regs, x, y)
-                if case.fault and result != sample_result(case.image, regs, x, y, case.fault):
+                result = sample_result(case.image, entry, x, y)
+                if case.fault and result != sample_result(case.image, entry, x, y, case.fault):
                     differ += 1
                 lines.append(f"{result:08x}")
 
--- a/tb/edi_reference_pkg.sv
+++ b/tb/edi_reference_pkg.sv
@@ -1,4 +1,4 @@
-// Reference filter for samples that no case file holds (default register bank).
+// Reference filter of the top bench, for samples on the default register bank and for PLAIN spans.
 package edi_reference_pkg;
 
   // TABLES
@@ -94,7 +94,7 @@
 
   // window[r][c] holds the texel at row Y - 2 + r and column X - 2 + c, already clamped
   function automatic logic [31:0] filter_sample(input logic [31:0] window [5][5], input int fx, input int fy,
-                                                input int threshold, input int stretch_limit);
+                                                input int threshold, input int stretch_limit, input bit plain);
     int luma_window [5][5];
     int gx = 0;
     int gy = 0;
@@ -119,7 +119,7 @@
     magnitude = absolute(gx) + absolute(gy);
 
     // STRENGTH AND DIRECTION
-    if (magnitude < threshold) strength = 0;
+    if (plain || magnitude < threshold) strength = 0;
     else strength = ((magnitude - threshold) >> 6) >= 6 ? 7 : 1 + ((magnitude - threshold) >> 6);
     if (strength == 0) direction = 0;
     else if (128 * absolute(gy) <= 53 * absolute(gx)) direction = 1;
--- a/tb/edi_top_tb.sv
+++ b/tb/edi_top_tb.sv
@@ -40,6 +40,7 @@
   localparam logic [7:0] ADDRESS_THRESHOLD = 8'h10;
   localparam logic [7:0] ADDRESS_STRETCH   = 8'h14;
   localparam logic [7:0] ADDRESS_STATUS    = 8'h18;
+  localparam logic [31:0] ID_VALUE          = 32'h0ED1_0002;
 
   real   period_ns = 0.9259;
   bit    scan_mode = 1'b0;
@@ -112,6 +113,9 @@
   int flat_misses = 0;
   int flat_checked = 0;
   int case_flat_checked = 0;
+  int plain_misses = 0;
+  int plain_checked = 0;
+  int case_plain_checked = 0;
   int random_state = 1;
 
   function automatic int unsigned next_random();
@@ -138,6 +142,12 @@
     if (flat_misses <= MAX_ERRORS) $display("BENCH FAIL flat footprint: %s", message);
   endtask
 
+  task automatic plain_fail(input string message);
+    errors++;
+    plain_misses++;
+    if (plain_misses <= MAX_ERRORS) $display("BENCH FAIL PLAIN: %s", message);
+  endtask
+
   // CASE DATA
   logic [31:0] words [0:MAX_WORDS-1];
   string       case_name;
@@ -159,7 +169,7 @@
   endfunction
 
   task automatic load_case(input string name);
-    string path = {"tests/cases/", name, ".hex"};
+    string path = {"build/eco/cases/", name, ".hex"};
     int position;
     for (int index = 0; index < MAX_WORDS; index++) words[index] = 32'h0;
     $readmemh(path, words);
@@ -249,7 +259,6 @@
     int job = job_word.size();
     logic [63:0] word = span_word[span];
     word[59:48] = 12'(columns - 1);
-    word[63:60] = 4'h0;
     job_word.push_back(word);
     job_span.push_back(span);
     job_columns.push_back(columns);
@@ -261,6 +270,11 @@
     return job;
   endfunction
 
+  // PLAIN and the reserved bits 63:61 come from the case word as they are
+  function automatic bit job_plain(input int job);
+    return job_word[job][60];
+  endfunction
+
   function automatic int job_sample_y(input int job, input int row);
     return int'(job_word[job][47:24]) + row * bank_y_step(job_default[job]);
   endfunction
@@ -284,18 +298,27 @@
     return 1'b1;
   endfunction
 
-  function automatic logic [31:0] reference_word(input int x, input int y, input bit default_bank);
+  function automatic logic [31:0] reference_word(input int x, input int y, input bit default_bank, input bit plain);
     logic [31:0] window [5][5];
     footprint(x, y, default_bank, window);
-    if (default_bank) return filter_sample(window, x & 4095, y & 4095, 32'h40, 4);
-    return filter_sample(window, x & 4095, y & 4095, int'(raw_threshold & 32'h1FFF), int'(raw_stretch & 32'h7));
+    if (default_bank) return filter_sample(window, x & 4095, y & 4095, 32'h40, 4, plain);
+    return filter_sample(window, x & 4095, y & 4095, int'(raw_threshold & 32'h1FFF), int'(raw_stretch & 32'h7), plain);
+  endfunction
+
+  // A PLAIN sample as the bank's own filter gives it with EDGE_THRESHOLD at 0x1FFF
+  function automatic logic [31:0] ceiling_word(input int job, input int column, input int row);
+    logic [31:0] window [5][5];
+    int x = job_sample_x(job, column);
+    int y = job_sample_y(job, row);
+    footprint(x, y, job_default[job], window);
+    return filter_sample(window, x & 4095, y & 4095, 32'h1FFF, job_default[job] ? 4 : int'(raw_stretch & 32'h7), 1'b0);
   endfunction
 
   // Case spans come with their results; the default bank has none, so the reference filter stands in
   function automatic logic [31:0] expected_word(input int job, input int column, input int row);
     if (!job_default[job])
       return words[expected_base[job_span[job]] + column * 16 + row];
-    return reference_word(job_sample_x(job, column), int'(job_word[job][47:24]) + row * bank_y_step(1'b1), 1'b1);
+    return reference_word(job_sample_x(job, column), int'(job_word[job][47:24]) + row * bank_y_step(1'b1), 1'b1, job_plain(job));
   endfunction
 
   // Runs that check the default bank first hold the reference filter to every result of the case
@@ -305,7 +328,7 @@
       int job = new_job(span, int'(span_word[span][59:48]) + 1, 1'b0);
       for (int column = 0; column < job_columns[job]; column++)
         for (int row = 0; row < 16; row++) begin
-          logic [31:0] model = reference_word(job_sample_x(job, column), int'(job_word[job][47:24]) + row * bank_y_step(1'b0), 1'b0);
+          logic [31:0] model = reference_word(job_sample_x(job, column), int'(job_word[job][47:24]) + row * bank_y_step(1'b0), 1'b0, job_plain(job));
           if (model !== expected_word(job, column, row)) begin
             mismatches++;
             fail($sformatf("reference filter, case %s span %0d column %0d row %0d: %h, case file %h",
@@ -371,6 +394,9 @@
   int  first_beat_cycle = -1;
   int  last_beat_cycle = -1;
   int  last_progress_cycle = 0;
+  bit  ready_seen = 1'b0;              // span_ready seen high since the last core reset
+  int  first_ready_edge_seen = -1;
+  int  first_ready_job = -1;           // job taken at that edge
 
   task automatic clear_core_agents();
     span_queue.delete();
@@ -416,6 +442,16 @@
         flat_checked++;
         case_flat_checked++;
       end
+
+      // A PLAIN sample must also equal the filter with no edge at any magnitude
+      if (job_plain(job)) begin
+        logic [31:0] ceiling = ceiling_word(job, result_column, row);
+        if (data[32 * index +: 32] !== ceiling)
+          plain_fail($sformatf("case %s span %0d column %0d row %0d: got %h, threshold 1fff gives %h (job %0d, cycle %0d%s)",
+                               case_name, job_span[job], result_column, row, data[32 * index +: 32], ceiling, job, cycle, bank_note));
+        plain_checked++;
+        case_plain_checked++;
+      end
     end
     result_beat++;
     if (result_beat == 4) begin
@@ -451,6 +487,13 @@
       fail($sformatf("cycle %0d: span_ready %b, tex_ready %b at %0d core edges into a cfg reset",
                      cycle, span_ready, tex_ready, cfg_edges_core));
 
+    if (!core_rst_n) ready_seen = 1'b0;
+    else if (span_ready === 1'b1 && !ready_seen) begin
+      ready_seen = 1'b1;
+      first_ready_edge_seen = edges_since_release;
+      first_ready_job = span_valid && !core_in_reset && span_queue.size() > 0 ? span_queue[0] : -1;
+    end
+
     if (span_valid && span_ready) begin
       if (!core_rst_n && edges_since_assert > assert_window || core_rst_n && edges_since_release < first_ready_edge)
         fail($sformatf("cycle %0d: span accepted in reset (%0d edges after assertion, %0d after release)", cycle, edges_since_assert, edges_since_release));
@@ -760,6 +803,7 @@
   task automatic finish_run();
     $display("%0d jobs checked, %0d result beats in the last phase, %0d errors", jobs_done, beats_received, errors);
     $display("%0d flat samples checked, %0d flat check failures", flat_checked, flat_misses);
+    $display("%0d PLAIN samples checked, %0d PLAIN check failures", plain_checked, plain_misses);
     if (errors == 0 && jobs_done > 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
@@ -810,7 +854,7 @@
     cfg_reset(reset_length_ns());
 
     // reset values
-    register_check(ADDRESS_ID, 32'h0ED1_0001, "reset value");
+    register_check(ADDRESS_ID, ID_VALUE, "reset value");
     register_check(ADDRESS_X_STEP, 32'h1000, "reset value");
     register_check(ADDRESS_Y_STEP, 32'h1000, "reset value");
     register_check(ADDRESS_SRC_SIZE, 32'h0FFF_0FFF, "reset value");
@@ -842,7 +886,7 @@
 
     // read-only and unmapped addresses
     register_write(ADDRESS_ID, 32'hFFFF_FFFF);
-    register_check(ADDRESS_ID, 32'h0ED1_0001, "ID after a write");
+    register_check(ADDRESS_ID, ID_VALUE, "ID after a write");
     register_write(ADDRESS_STATUS, 32'h0);
     foreach (unmapped[index]) begin
       register_write(unmapped[index], 32'hFFFF_FFFF);
@@ -962,6 +1006,61 @@
       wait_idle($sformatf("core reset %0d cycles into a register transfer", offset));
       wait_not_pending();
     end
+    run_plain_core_reset();
+  endtask
+
+  function automatic int widest_of_kind(input bit plain);
+    int widest = -1;
+    for (int span = 0; span < span_count; span++)
+      if (span_word[span][60] == plain && (widest < 0 || span_word[span][59:48] > span_word[widest][59:48])) widest = span;
+    return widest;
+  endfunction
+
+  // PLAIN across a core reset, for a case with both kinds of span. A span of one kind is in flight
+  // when the reset starts, in entry 0 and then in entry 1, and one of the other kind is taken at
+  // the first edge that span_ready allows after the release, so in entry 0.
+  task automatic run_plain_core_reset();
+    int plain_span = widest_of_kind(1'b1);
+    int clear_span = widest_of_kind(1'b0);
+    if (plain_span < 0 || clear_span < 0) return;
+    if (span_word[plain_span][59:48] < 2 || span_word[clear_span][59:48] < 2) begin
+      fail($sformatf("case %s: PLAIN core reset trials need spans of three columns or more", case_name));
+      return;
+    end
+
+    program_case_bank();
+    core_reset(reset_core_cycles());
+    for (int trial = 0; trial < 4; trial++) begin
+      bit plain_in_flight = trial % 2 == 0;
+      int flight_span = plain_in_flight ? plain_span : clear_span;
+      int after_span = plain_in_flight ? clear_span : plain_span;
+      int flight_job;
+      int first_job;
+
+      if (trial >= 2) queue_spans(after_span, 1, 0);
+      queue_spans(flight_span, 1, 0);
+      flight_job = job_word.size() - 1;
+      last_progress_cycle = cycle;
+      while (!(result_queue.size() > 0 && result_queue[0] == flight_job && result_column >= 1)) begin
+        @(posedge core_clk);
+        if (cycle - last_progress_cycle > 3000) begin
+          fail($sformatf("PLAIN core reset trial %0d: span %0d never got under way", trial, flight_span));
+          finish_run();
+        end
+      end
+
+      core_reset_assert(reset_core_cycles());
+      queue_spans(after_span, 1, 0);
+      first_job = job_word.size() - 1;
+      queue_spans(flight_span, 1, 0);
+      wait (!core_in_reset);
+      wait_idle($sformatf("PLAIN core reset trial %0d", trial));
+      if (first_ready_job != first_job)
+        fail($sformatf("PLAIN core reset trial %0d: span %0d was not taken at edge %0d, the first that span_ready allowed after the release",
+                       trial, after_span, first_ready_edge_seen));
+      $display("PLAIN core reset trial %0d: span %0d (PLAIN %0d) in flight in entry %0d, span %0d (PLAIN %0d) taken at edge %0d after the release",
+               trial, flight_span, plain_in_flight, trial / 2, after_span, !plain_in_flight, first_ready_edge_seen);
+    end
   endtask
 
   // Cfg reset alone: the core keeps working on the spans it holds and takes the default
@@ -1102,6 +1201,7 @@
     foreach (names[index]) begin
       if (index > 0) load_case(names[index]);
       case_flat_checked = 0;
+      case_plain_checked = 0;
       case (test)
         "workload":    run_workload();
         "registers":   if (index == 0) run_registers(); else run_stream();
@@ -1109,14 +1209,22 @@
                          if (index == 0) run_credit_edges();
                          run_credits_withheld();
                        end
-        "core_reset":  run_core_reset();
-        "cfg_reset":   run_cfg_reset();
+        "core_reset":  if (index == 0) run_core_reset(); else run_plain_core_reset();
+        "cfg_reset":   begin
+                         if (index == 0) run_cfg_reset();
+                         else begin
+                           check_reference();
+                           run_stream();
+                         end
+                       end
         "both_resets": run_both_resets();
         default:       run_stream();
       endcase
-      $display("case %s: %0d flat samples checked", names[index], case_flat_checked);
+      $display("case %s: %0d flat samples checked, %0d PLAIN samples checked", names[index], case_flat_checked, case_plain_checked);
       if (names[index].substr(0, 4) == "flat_" && case_flat_checked == 0)
         flat_fail($sformatf("case %s checked no flat sample", names[index]));
+      if (names[index].substr(0, 5) == "plain_" && case_plain_checked == 0)
+        plain_fail($sformatf("case %s checked no PLAIN sample", names[index]));
     end
     finish_run();
   end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,16 +7,18 @@
 result receiver of the whole block. Both read their images, spans and
 expected results from the case files that model/gen_cases.py and
 tests/write_cases.py write with the reference model, and they end with
-BENCH PASS or BENCH FAIL.
+BENCH PASS or BENCH FAIL. The release 2.2 top bench opens the cases in
+build/eco/cases, where the patched copy's generators write them, because
+tests/cases keeps the release 2.1 results for the release 2.1 benches.
 The top bench also holds the reference filter in SystemVerilog
 (edi_reference_pkg), for spans on the default register bank, which no case
-file holds.
+file holds, and for the second check of PLAIN spans.
 
 The sign-off command builds each bench and runs it once for every entry of
-the run list in designs/edi_tile.json (tile) and design.json (top). Every
-list holds twelve runs, the most that the command takes, so a new test
-joins the case list of an existing run. The run tables below give the
-lists.
+the run list in designs/edi_tile.json (tile) and design.json (top), and for
+release 2.2 in eco/edi_top.json. Every list holds twelve runs, the most
+that the command takes, so a new test joins the case list of an existing
+run. The top run table below gives the release 2.2 list.
 
 Tile bench
 ----------
@@ -101,11 +103,13 @@
    * - core_reset
      - core resets in mid-traffic from random states, then one in each of 40
        cycles of a register transfer, after which the core must keep the
-       current bank
+       current bank, then the PLAIN trials (section PLAIN spans). Later
+       cases of the run get the PLAIN trials alone.
    * - cfg_reset
      - a cfg reset in flight with a read held through it, accesses in the
        first cfg_clk cycle after the release, and one reset in each of 40
-       cycles of a transfer, after which the core must use the default bank
+       cycles of a transfer, after which the core must use the default bank.
+       Later cases of the run are held to the reference filter and streamed.
    * - both_resets
      - one span of 4096 columns on the default bank, then both resets
        together at their minimum length from random traffic, eight times
@@ -253,6 +257,147 @@
     ERROR span 3 column 21 row 14 channel 1 (cycle 3000): channel 1 byte e6, expected byte e7 (word f1f3e7ff)
     ERROR case reciprocal_sweep span 1 column 17 row 3: got f1ebe3f8, expected f1ece3f8 (job 43, cycle 23334, case bank)
 
+PLAIN spans
+-----------
+
+Since release 2.2, span_data bit 60 is PLAIN, and bits 63:61 stay reserved.
+A PLAIN span is filtered with strength 0 at every sample (direction 0,
+stretch 0), as if EDGE_THRESHOLD were above every magnitude. The sequencer
+ORs bit 12 into the threshold that the span's entry takes, and the model
+does the same. Its self-test probes the gradient one texel at a time, shows
+that |gx| + |gy| is at most 12 x 255 = 3060 and that a window of black and
+white texels reaches 3060, and then checks every magnitude from 0 to 3060
+against all 4096 thresholds with bit 12 set and against 0x1FFF:
+
+.. code-block:: text
+
+    PLAIN: magnitude 0 to 3060 (12 x 255, reached), strength 0 and direction 0 at all 4096 thresholds with bit 12 set and at 0x1FFF, 480 samples equal to threshold 0x1FFF, 0 differ
+
+With bit 11 in place of bit 12 the self-test fails.
+
+Every span of every case carries random values in bits 63:61, drawn from
+the case name so that each run of the generators writes the same files, and
+the top bench sends the case words as they are. model/gen_cases.py holds
+every PLAIN sample that it writes to the same sample on threshold 0x1FFF,
+with strength 0 and direction 0, and stops at the first that differs.
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - registers
+     - spans
+   * - workload
+     - threshold 64, steps 0.5
+     - spans 1, 2 and 5 of the eight are PLAIN
+   * - plain_mixed
+     - threshold 0x30, stretch limit 7, steps 0.75 and 0.6
+     - twelve spans of 6 to 16 columns, PLAIN in the order 0 0 0 1 1 0 1 1
+       0 1 0 1
+   * - plain_bank_bit12
+     - threshold 0x1010, stretch limit 5, steps 0.5
+     - six spans, PLAIN in the order 0 1 1 0 0 1
+
+Consecutive spans go to the sequencer's two entries in turn, and the order
+in plain_mixed gives each entry all four pairs of a span and the one before
+it. A PLAIN bit that lands in the wrong entry, or that is read after a later
+span has replaced it, therefore changes some results. The image has one
+straight edge per 8 x 8 patch, a third of them black to white, and reaches
+magnitude 3060. The generator keeps a span only where PLAIN changes at
+least half of its results, and a PLAIN span only where some magnitude
+reaches 0x830, which a threshold raised by bit 11 alone would not silence.
+In plain_bank_bit12 the bank already has bit 12 set, so PLAIN changes
+nothing, but a sequencer that put PLAIN in place of bit 12 would give the
+clear spans threshold 0x10, and one that flipped bit 12 would give it to
+the PLAIN spans. Its spans are kept where threshold 0x10 changes at least
+half of the results.
+
+The top bench checks every PLAIN sample twice: against the case file, and
+against its own reference filter run on threshold 0x1FFF with PLAIN clear.
+A miss of the second prints ``BENCH FAIL PLAIN:``. The reference filter
+takes PLAIN as the interface states it (strength 0), not through the
+threshold, and the cfg_reset run holds it to every sample of plain_mixed.
+Each run prints how many PLAIN samples it checked, and a case whose name
+begins with plain\_ must check at least one. The registers test expects ID
+0x0ED1_0002.
+
+The core_reset test ends with four PLAIN trials, on the widest PLAIN span
+and the widest clear span of the case. In each, a span of one kind has sent
+its first result column when a core reset starts. After the release a span
+of the other kind must be taken at the first edge at which span_ready is
+high, so in entry 0, and a span of the first kind follows it. The span
+under way sits in entry 0 in trials 0 and 1 and in entry 1 in trials 2 and
+3. The span after the release was taken at edge 11 in the run in scan mode
+and at edges 15 and 18 in the other, where the bank transfer sets the edge.
+
+The workload run, with its three PLAIN spans, gives FIGURE
+samples_per_kcycle 4000, as before.
+
+We ran the release 2.2 benches and cases on the release 2.1 RTL (rtl/ in
+the tree). Seven of the twelve top runs failed: the six that hold PLAIN
+spans of workload or plain_mixed, each first on a PLAIN sample, and the
+registers run on the ID. The stream run with plain_bank_bit12 passed, as
+it must, because bit 12 of that bank already silences every magnitude in
+release 2.1. The workload and registers runs gave:
+
+.. code-block:: text
+
+    ERROR case workload span 1 column 0 row 0: got 6cb2b087, expected 6caab389 (job 1, cycle 580, case bank)
+    BENCH FAIL PLAIN: case workload span 1 column 0 row 0: got 6cb2b087, threshold 1fff gives 6caab389 (job 1, cycle 580, case bank)
+    3072 PLAIN samples checked, 1527 PLAIN check failures
+    ERROR register 00 reads 0ed10001, expected 0ed10002 (reset value)
+
+We also ran the benches on copies of the release 2.2 RTL with one fault
+each in the new lines of edi_span_seq.sv or edi_cfg.sv. None of the copies
+is kept.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - top runs that failed
+   * - entry threshold without the OR (release 2.1)
+     - 6: every run with workload or plain_mixed
+   * - PLAIN in place of bit 12, {plain, threshold[11:0]}
+     - 1: the stream run with plain_bank_bit12
+   * - bit 12 XORed instead of ORed
+     - 1: the stream run with plain_bank_bit12
+   * - bit 11 instead of bit 12
+     - 4: the runs with plain_mixed
+   * - span_data[61] instead of [60]
+     - 11: every run but both_resets (reserved bits)
+   * - PLAIN ORed into the start command from the port register, not the
+       entry
+     - 12
+   * - one PLAIN register for both entries, loaded when a span is taken
+     - 4: workload, credits and both core_reset runs
+   * - each entry takes the PLAIN bit of the span before
+     - 7
+   * - PLAIN kept by entry 0 only, or by entry 1 only
+     - 6 each
+   * - entry loads span_data[60] from the port, a cycle late
+     - 12
+   * - PLAIN inverted, or stuck at 1
+     - 12 each
+   * - ID 0x0ED1_0001
+     - 1: the registers run
+   * - PLAIN register behind the span_ready clock gate
+     - none
+
+The last copy cannot fail. An entry reads the PLAIN register only at the
+edge after a span is taken, and the register was loaded at the edge that
+took it, where span_ready was high and the gate open, so both forms hold
+the same value whenever it is read.
+
+The four-state reset bench (tests/reset/edi_top_reset_tb.sv) expects ID
+0x0ED1_0002 and sends its span with PLAIN set and bits 63:61 unknown.
+PLAIN has no reset, and neither it nor the reserved bits may make a control
+output unknown. On the release 2.1 RTL the bench fails with ``ID read
+0ed10001 after the release``. The credit latency bench
+(tests/credit_latency) makes its odd spans PLAIN, with the span number in
+bits 63:61, and gives 22 clocks over 20,160 samples on the release 2.2 RTL,
+as before.
+
 Runs
 ----
 
@@ -304,10 +449,11 @@
    * - run
      - what it covers
    * - test=workload,case=workload
-     - throughput at step 0.5 with spans of 64 columns
-   * - test=stream,case=random_a,flat_d0,span_gaps,texel_gaps,slots=16,credit_delay=8,seed=1
-     - random traffic with pauses on both ports and 16 slots, and the flat
-       sums of direction 0
+     - throughput at step 0.5 with spans of 64 columns, three of the eight
+       PLAIN
+   * - test=stream,case=random_a,flat_d0,plain_mixed,span_gaps,texel_gaps,slots=16,credit_delay=8,seed=1
+     - random traffic with pauses on both ports and 16 slots, the flat
+       sums of direction 0, and PLAIN and clear spans in turn
    * - test=stream,case=random_b,random_c,graded_edges,diagonal_exact,reciprocal_sweep,span_gaps,texel_gaps,slots=9,credit_delay=3,seed=2
      - random steps down to 3/4096, and the edge cases of the tile's
        arithmetic through the whole block, with every odd reciprocal entry
@@ -315,9 +461,9 @@
      - edge columns repeated by the distributor, with garbage in the rows
        outside the image, and the flat sums of stretch 1, where most column
        rows lie outside the 20 x 12 image
-   * - test=stream,case=step_limits_one,step_limits_min,step_limits_mixed,flat_back_to_back,span_gaps,seed=4
-     - both step limits, with every span change costing clocks at 1.0, and
-       flat samples back to back
+   * - test=stream,case=step_limits_one,step_limits_min,step_limits_mixed,flat_back_to_back,plain_bank_bit12,span_gaps,seed=4
+     - both step limits, with every span change costing clocks at 1.0, flat
+       samples back to back, and PLAIN on a bank threshold with bit 12 set
    * - test=stream,case=bands_two_thirds,strong_edges,flat_d1,span_gaps,texel_gaps,slots=4,credit_delay=2,seed=5
      - four slots, so one sample column at a time and the texel port held
        back for credits, and the flat sums of direction 1
@@ -326,12 +472,14 @@
        use
    * - test=credits,case=short_spans_0p50,short_spans_0p75,short_spans_0p90,workload,slots=8,credit_delay=6,seed=6
      - the first counted credit edge, and credits withheld in mid-span
-   * - test=core_reset,case=strong_edges,seed=7,scan_mode
-     - core resets with the synchronizers bypassed
-   * - test=core_reset,case=random_a,span_gaps,texel_gaps,slots=6,credit_delay=4,seed=8
-     - core resets in mid-traffic with pauses and six slots
-   * - test=cfg_reset,case=bands_two_thirds,seed=9
-     - cfg resets, and the default bank against the reference filter
+   * - test=core_reset,case=strong_edges,plain_mixed,seed=7,scan_mode
+     - core resets with the synchronizers bypassed, and the PLAIN trials
+   * - test=core_reset,case=random_a,plain_mixed,span_gaps,texel_gaps,slots=6,credit_delay=4,seed=8
+     - core resets in mid-traffic with pauses and six slots, and the PLAIN
+       trials
+   * - test=cfg_reset,case=bands_two_thirds,plain_mixed,seed=9
+     - cfg resets, the default bank against the reference filter, and
+       every PLAIN sample of plain_mixed against it
    * - test=both_resets,case=strong_edges_t8191,seed=10
      - the longest span, and both resets together
 
--- a/tests/reset/edi_top_reset_tb.sv
+++ b/tests/reset/edi_top_reset_tb.sv
@@ -100,7 +100,8 @@
 
   // SEQUENCE
   // Both resets at their minimum length from the first edge, then one register read and a
-  // span, so that the ready outputs also change after the release.
+  // span, so that the ready outputs also change after the release. The span is PLAIN with
+  // its reserved bits unknown, and PLAIN has no reset, so neither may reach a control output.
   initial begin
     fork
       begin
@@ -122,7 +123,7 @@
     cfg_addr <= 8'h00;
     cfg_req <= 1'b1;
     do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
-    if (cfg_rdata !== 32'h0ED1_0001) begin
+    if (cfg_rdata !== 32'h0ED1_0002) begin
       errors++;
       $error("ID read %h after the release", cfg_rdata);
     end
@@ -133,7 +134,7 @@
     wait (span_ready === 1'b1);
     @(negedge core_clk);
     span_valid = 1'b1;
-    span_data = {4'h0, 12'd3, 24'h004800, 24'h005800};
+    span_data = {3'bxxx, 1'b1, 12'd3, 24'h004800, 24'h005800};
     @(negedge core_clk);
     span_valid = 1'b0;
     span_data = 'x;
--- a/tests/credit_latency/edi_credit_latency_tb.sv
+++ b/tests/credit_latency/edi_credit_latency_tb.sv
@@ -157,6 +157,7 @@
 
   // SPANS AND SAMPLE COLUMNS
   // Every span is one flat colour, so every sample of it must return that colour exactly.
+  // Odd spans are PLAIN, which must change neither their results nor their latency.
   logic [63:0] span_word [$];
   int          span_y_step [$];
   int          span_first_column [$];
@@ -177,7 +178,7 @@
     int span = span_word.size();
     int first_x = x0 >> 12;
     int last_x = (x0 + (columns - 1) * x_step) >> 12;
-    span_word.push_back({4'h0, 12'(columns - 1), 24'(y0), 24'(x0)});
+    span_word.push_back({3'(span * 5), 1'(span), 12'(columns - 1), 24'(y0), 24'(x0)});
     span_y_step.push_back(y_step);
     span_first_column.push_back(clamp(first_x - 2, 0, IMAGE_WIDTH - 1));
     span_last_column.push_back(clamp(last_x + 2, 0, IMAGE_WIDTH - 1));
