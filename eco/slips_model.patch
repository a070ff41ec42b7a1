--- a/model/README.rst
+++ b/model/README.rst
@@ -34,6 +34,7 @@
 ``cottontail``    the eight lanes and the loop over a word stream
 ``waveform``      synthetic 16QAM signal, quantized and split into lanes
 ``latency``       step response, latency count and open-loop fit
+``registers``     slip counters of the ``SLIPS`` register
 ``selftest``      checks of the model itself
 ================  ==========================================================
 
@@ -65,6 +66,12 @@
                                below 0.05 sample
 loop latency                   a phase step gives a count of 16, and only a
                                latency of 16 fits the recorded increments
+SLIPS register                 over 1400 words of the slips stimulus the counts
+                               equal the sums of the slip flags, capped at 255,
+                               and both pass 255. A write in the cycle of a
+                               skip, of a stuff and of a slip at 255 gives 1 in
+                               that direction, a read in the cycle of a slip
+                               includes it, and a core reset clears both
 =============================  ===============================================
 
 The bound of 0.838 half-LSB adds the error of 2731/1024 against 8/3 on the
@@ -87,6 +94,15 @@
 cycles after it is issued. The loop latency is therefore 16 cycles. The error
 of word 0 is masked.
 
+The ``SLIPS`` register counts the slip flags of every update since the core
+reset or the last write, each count stopping at 255. ``Result.slips`` holds,
+for word w, the value that a read returns when its first core cycle is the
+one that issues the mu of word w. A write clears the counts in its first
+cycle before that cycle's slip is counted, and ``run(..., slips_writes=...)``
+takes the words whose cycle is the first cycle of a write. The flags of word
+w reach ``eq_skip`` and ``eq_stuff`` with that word, 7 cycles after its mu, so
+you can also count them from the expected rows of a case.
+
 Case files
 ----------
 
--- a/model/cottontail.py
+++ b/model/cottontail.py
@@ -8,6 +8,7 @@
 
 from . import detector, farrow
 from .loop import LoopFilter, PhaseAccumulator
+from .registers import SlipCounter
 
 LANES = 8
 CONVERTERS = 4
@@ -50,6 +51,7 @@
     loop_output: np.ndarray
     integrator: np.ndarray
     freq_err: np.ndarray
+    slips: np.ndarray
 
     @property
     def words(self):
@@ -146,6 +148,7 @@
         self.latency = latency
         self.accumulator = PhaseAccumulator(mu_bits)
         self.loop_filter = LoopFilter(gains)
+        self.slip_counter = SlipCounter()
         self.records = {name: [] for name in RECORDS}
 
     @property
@@ -159,8 +162,11 @@
     def mu_of(self, w):
         return self.records["mu"][w]
 
-    def issue(self, step=None):
-        """Update the accumulator and issue the mu of the next word."""
+    def issue(self, step=None, slips_write=False):
+        """Update the accumulator and issue the mu of the next word.
+
+        slips_write marks this update's cycle as the first cycle of a SLIPS write.
+        """
         records = self.records
         w = self.issued
         delay = self.latency - 1
@@ -176,6 +182,7 @@
         records["stuff"].append(stuff)
         records["step_marker"].append(step is not None)
         records["parity"].append(previous_parity ^ int(skip or stuff))
+        records["slips"].append(self.slip_counter.clock(skip, stuff, slips_write))
 
     def partials(self, samples, w, previous_samples=None):
         """Return word w's lane partials, with word w - 1's samples if given."""
@@ -212,24 +219,26 @@
 
 RECORDS = (
     "mu", "phase", "increment", "skip", "stuff", "step_marker", "parity",
-    "samples", "partial", "error", "loop_output", "integrator", "freq_err",
+    "samples", "partial", "error", "loop_output", "integrator", "freq_err", "slips",
 )
 
 
 def run(stimulus, gains, words=None, steps=None, mu_bits=DEFAULT_MU_BITS,
-        latency=DESIGN_LATENCY):
+        latency=DESIGN_LATENCY, slips_writes=()):
     """Run the closed loop from a core reset over the given ADC words.
 
     stimulus has shape (words, 8, 16). steps maps a word index to the STEP
     value added in the update that issues that word's mu. latency is the
     number of cycles from a mu to the last update it changes, so word w's
-    loop output reaches the update of word w + latency - 1.
+    loop output reaches the update of word w + latency - 1. slips_writes holds
+    the words whose update falls in the first cycle of a SLIPS write.
     """
     stimulus = check_stimulus(stimulus)
     words = len(stimulus) if words is None else words
     steps = steps or {}
+    slips_writes = set(slips_writes)
     block = Block(gains, mu_bits, latency)
     for w in range(words):
-        block.issue(steps.get(w))
+        block.issue(steps.get(w), w in slips_writes)
         block.detect(interpolate_word(stimulus, w, block.mu_of(w), mu_bits))
     return block.result()
--- /dev/null
+++ b/model/registers.py
@@ -0,0 +1,48 @@
+"""Slip counters of the SLIPS register."""
+
+SLIPS_LIMIT = 255
+
+
+class SlipCounter:
+    """Skips in bits 7 to 0 and stuffs in bits 15 to 8, each stopping at 255."""
+
+    def __init__(self):
+        self.skips = 0
+        self.stuffs = 0
+
+    def reset(self):
+        """Clear both counts, as a core reset does. hresetn alone never reaches them."""
+        self.skips = 0
+        self.stuffs = 0
+
+    @property
+    def value(self):
+        return (self.stuffs << 8) | self.skips
+
+    def clock(self, skip=False, stuff=False, write=False):
+        """Close one core cycle and return what a read performed in it returns.
+
+        write marks the first cycle of a SLIPS write. Its clear acts before the
+        slip of the same cycle is counted, so that slip is kept.
+        """
+        if skip and stuff:
+            raise ValueError("skip and stuff in the same cycle")
+        if write:
+            self.skips = 0
+            self.stuffs = 0
+        if skip:
+            self.skips = min(self.skips + 1, SLIPS_LIMIT)
+        if stuff:
+            self.stuffs = min(self.stuffs + 1, SLIPS_LIMIT)
+        return self.value
+
+
+def replay(skips, stuffs, writes=()):
+    """Return the SLIPS value after each cycle of recorded slip flags.
+
+    writes holds the cycles that are the first cycle of a SLIPS write.
+    """
+    counter = SlipCounter()
+    writes = set(writes)
+    return [counter.clock(bool(skip), bool(stuff), n in writes)
+            for n, (skip, stuff) in enumerate(zip(skips, stuffs))]
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -5,7 +5,7 @@
 
 import numpy as np
 
-from . import cottontail, detector, farrow, latency, waveform
+from . import cottontail, detector, farrow, latency, registers, waveform
 from .loop import Gains
 
 MU_BITS = cottontail.configured_mu_bits()
@@ -241,6 +241,66 @@
     return ok, f"kept {kept}, dropped {dropped}"
 
 
+def check_slips_register():
+    """Check the SLIPS counts over slips both ways, their stop at 255 and the meeting cases."""
+    stimulus = waveform.synthesize(300, seed=7, timing_offset=0.2, frequency_offset=1e-2,
+                                 scale=9.0, alternating=True)
+    skip_word, stuff_word = 40, 90
+    plain = cottontail.run(stimulus, Gains(0, True, 0, True), words=1400, mu_bits=MU_BITS)
+    skip_word += int(np.argmax(plain.skip[skip_word:]))
+    stuff_word += int(np.argmax(plain.stuff[stuff_word:]))
+    quiet_word = 200 + int(np.argmax(~(plain.skip[200:] | plain.stuff[200:])))
+
+    # Find a slip that meets a write while both counts stand at 255
+    skips = np.cumsum(plain.skip)
+    stuffs = np.cumsum(plain.stuff)
+    full = int(np.argmax(np.minimum(skips, stuffs) >= registers.SLIPS_LIMIT)) + 1
+    full_word = full + int(np.argmax(plain.skip[full:] | plain.stuff[full:]))
+    writes = (skip_word, stuff_word, quiet_word, full_word)
+
+    # Count without writes and with each write alone
+    failures = []
+    counted = np.minimum(skips, 255) | (np.minimum(stuffs, 255) << 8)
+    if not np.array_equal(registers.replay(plain.skip, plain.stuff), counted):
+        failures.append("counts differ from the capped sums of the flags")
+    if skips[-1] <= registers.SLIPS_LIMIT or stuffs[-1] <= registers.SLIPS_LIMIT:
+        failures.append("run stays below the limit")
+    cleared = {}
+    for word in writes:
+        values = registers.replay(plain.skip, plain.stuff, writes=[word])
+        cleared[word] = values[word]
+    full_value = 1 if plain.skip[full_word] else 0x100
+    wanted = {skip_word: 0x0001, stuff_word: 0x0100, quiet_word: 0x0000, full_word: full_value}
+    if cleared != wanted:
+        failures.append(f"writes give {cleared}, expected {wanted}")
+
+    # Read in the cycle of a slip, and a slip at the limit
+    if counted[skip_word] - counted[skip_word - 1] != 1:
+        failures.append("read in the cycle of a skip leaves it out")
+    if counted[stuff_word] - counted[stuff_word - 1] != 0x100:
+        failures.append("read in the cycle of a stuff leaves it out")
+    if counted[full_word] != 0xFFFF:
+        failures.append("a slip moves a count off 255")
+
+    # Follow the same writes through the model's own register
+    written = cottontail.run(stimulus, Gains(0, True, 0, True), words=1400, mu_bits=MU_BITS,
+                             slips_writes=writes)
+    if not np.array_equal(written.slips, registers.replay(plain.skip, plain.stuff, writes)):
+        failures.append("the block's register differs from the replay")
+
+    # Clear with a core reset
+    counter = registers.SlipCounter()
+    counter.clock(skip=True)
+    counter.reset()
+    if counter.value:
+        failures.append("core reset leaves a count")
+
+    message = (f"{int(skips[-1])} skips and {int(stuffs[-1])} stuffs in 1400 words, writes at "
+               f"words {skip_word} (skip), {stuff_word} (stuff), {quiet_word} (none) and "
+               f"{full_word} (slip at 255)")
+    return not failures, "; ".join(failures) or message
+
+
 CHECKS = [
     ("interpolator against Lagrange", check_interpolator),
     ("mu = 0 returns x[k+1]", check_mu_zero),
@@ -250,6 +310,7 @@
     ("lane partials against streams", check_lane_bookkeeping),
     ("loop convergence", check_convergence),
     ("loop latency", check_latency),
+    ("SLIPS register", check_slips_register),
 ]
 
 
