Mutant survivors 28 and 102 of the top
======================================

The top's mutant check draws 30 mutants over all modules and 20 more in control logic,
and its testbench caught 29 and 19 of them in the release run of commit ``698673e``. The
two survivors were studied on commit ``c824b58``, whose RTL is that of the release run.
Neither can be caught by a testbench that keeps to the specification. Survivor 28 changes
no output under any input, and survivor 102 changes the outputs only when the
``core_clk`` period exceeds about 2.7 ns. The testbench and its cases are therefore
unchanged, and both mutants still survive.

Survivor 28
-----------

The mutant clears bit 4 of ``x3 - x0`` in ``sum3`` of
``u_lane6.g_group[3].g_column[15].u_column`` (``rtl/farrow_column.v``, line 25). The bench
compares that column's output exactly in every test that checks samples: the model cases
against their expected rows, and the coded tests against the testbench's own column
arithmetic. The stimulus also reaches the bit, which is set in half of all windows.

The error is lost in the rounding of the 2731/1024 scale. Because ``n3_five`` is 5 times
n3, the column forms a3 = (2731 n3 + 512) >> 10, and the mutant takes 16 from the sum
before the shift. As 2731/1024 is 8/3 + 1/3072, the remainder before the shift lies
within 85 of 171, 512 or 853, and it is at least 87 for every reachable n3 (-252 to
252). Taking 16 away therefore never borrows from a3. The nine-bit ``n3`` register does
not wrap either, because n3 is -237 or more whenever bit 4 of ``x3 - x0`` is set.

A scratch testbench ran the column and a copy with the mutant side by side over all 2^24
windows, at mu of 128, 255, 1 and 77 (in units of 1/256). The last line of its log
counts all four passes::

    mu 77: 67108864 cycles, n3 differs in 33554425, a3 in 0, early_sample in 0

Since ``n3`` feeds nothing but a3, the column's output is the same for every mu. The
sign-off's own proof of this mutant ends undecided, with an empty log, so the check keeps
it as a survivor. An equivalence run of the column alone in Yosys (``equiv_simple`` and
``equiv_induct``) had not finished after 15 minutes and was stopped. The equivalence checker
of the flow later proved the column with the mutant equal to the column without it (see
Formal check of survivor 28 below).

Survivor 102
------------

The mutant drops ``!access_write`` from ``read_access`` (``rtl/control_registers.v``,
line 74), so a write would also raise ``capture_read``, ``trace_read`` or ``refused``.
That happens only for a write whose address lies in a RAM window. The bus side refuses
such a write (the interface description, Responses) and passes on only writes with
``haddr[15:6]`` zero, which the core side decodes as register space. An admitted write
therefore raises none of the three signals, and the mutant changes nothing.

A RAM address can reach the core with a write only through a bus reset. The slave loads
``request_write`` and ``request_address`` at every accepted address phase, refused ones
included. A bus reset drops the request at the next ``hclk`` edge, and a transfer refused
during the reset is loaded one edge later. The core takes the held transfer at most three
``core_clk`` edges after the request rises (two synchronizer flops and the start
register). It can take the refused transfer instead only if three ``core_clk`` periods
exceed two ``hclk`` periods, which at the specified 4 ns ``hclk`` means a period above
2.67 ns, against the specified 1.000 ns.

A second scratch testbench drove random transfers (register reads and writes, reads of
both RAM windows in every capture state and refused writes to them), a bus reset in about
one ``hclk`` cycle in 16 and a core reset now and then. It compared ``hreadyout``,
``hresp`` and ``hrdata`` at every ``hclk`` edge between the design and the mutant, and
counted the core-side accesses of the unmutated design that did not belong to the
transfer that raised the request. Each row is 100,000 steps with seed 5, about 108,000
``hclk`` edges:

===============  =============  ===================  ===============  ====================
core_clk period  Core accesses  Accesses of another  Of these,        First hclk edge at
                                transfer             register writes  which outputs differ
===============  =============  ===================  ===============  ====================
0.990 ns         11,666         0                    0                none
1.000 ns         11,646         0                    0                none
1.013 ns         11,622         0                    0                none
2.0 ns           9,953          0                    0                none
2.5 ns           9,714          0                    0                none
2.7 ns           9,470          17                   2                95,191
3.0 ns           9,111          174                  71               19,808
4.0 ns           8,422          430                  189              2,235
===============  =============  ===================  ===============  ====================

Seed 6 gave no difference at 0.99, 1.0, 1.013 and 2.5 ns and a difference at 2.7 ns.
No check was added for this mutant. At periods where it shows, the unmutated bridge
performs some accesses with the direction and address of a later transfer instead of the
dropped one, register writes among them, which the interface description (Responses and
Meeting requests) rules out, so a test there would fail the design as well. The
specification (Clocks and modes) gives the two periods but not this limit on their
ratio.

Mutant check
------------

Each mutant was also applied by hand to a copy of the RTL outside the repository, and
the top testbench was built on it with the options of ``make bench``. All 12 runs ended
in ``BENCH PASS`` on either copy. The mutant check was then run alone on commit
``c824b58`` (``signoff run signoff/cottontail_tr.toml --only mutants -j 2``, 1,636 s)::

    PASS  mutants      2 of 2 items passed, 1636 s
            note: survivor 28 (all): rtl/farrow_column.v:25: bit 4 of 'x3 - x0' stuck at 0 in 'x3 - x0 + (x1 <<< 1)', in the logic of u_lane6.g_group[3].g_column[15].u_column.sum3 (Yosys's $add, pin A, bit 4 of 7)
            note: survivor 102 (control): rtl/control_registers.v:74: u_bridge.access_write stuck at 0 in '!access_write', in the logic of u_registers.read_access

Every mutant has the verdict that it had in the release run.

=================  =======================  =======================
Draw               Release run, 698673e     This run, c824b58
=================  =======================  =======================
All modules        29 of 30, survivor 28    29 of 30, survivor 28
Control logic      19 of 20, survivor 102   19 of 20, survivor 102
=================  =======================  =======================

``make bench`` passed all 15 runs (12 of the top, 3 of the lane), and the coverage check
run alone gave 100% of lines and 99.4% of branches, as before.

Formal check of survivor 28
---------------------------

The equivalence checker proves that ``farrow_column`` with mutant 28 is equivalent to the
unmutated module at its ports. The copies of ``rtl/farrow_column.v``, ``rtl/horner_stage.v``
and ``rtl/tr_defines.vh`` were taken from commit ``570b898`` and checked outside the
repository. ``tr_lane`` overrides no parameter of its columns, so the check uses the same
values as the lane (``MU_BITS`` of 8 from ``TR_MU_BITS``, and Horner stages of 11 to 12, 12
to 13 and 13 to 13 bits). The mu inputs are left free, which also covers digit codes that
``booth_recode`` never produces. The copy clears bit 4 of the 12-bit ``x3 - x0``. Because
the difference always fits in 7 bits, this equals the stuck bit of the 7-bit ``$add`` input
that the mutant check names.

The column has no reset, so the check compares sequentially with free registers. A pass
means that for every power-up state of the mutant's netlist there is a power-up state of
the unmutated RTL that gives the same ``early_sample`` and ``sample`` at every cycle, for
every input sequence. The opposite direction was not checked.

Without help the checker gave no answer. The mutant's ``n3`` holds another value than the
unmutated ``n3`` in half of all windows, so no pairing of the registers exists, and both
runs ended with that no relation between the registers was found. The unmutated ``n3`` can
be rebuilt from the mutant's own registers, because ``n3_five`` holds exactly 5 times the
unmutated value. Let u be the mutant's ``n3`` plus 16, sign-extended to 12 bits. The
unmutated ``n3`` is u where ``n3_five`` equals 5u modulo 4096 and u is at most 255, and the
mutant's ``n3`` otherwise. A hint file states this function as 103 gates over the bits of
the mutant's ``n3`` and ``n3_five``, maps bits 4 to 8 of the unmutated ``n3`` onto it and
pairs every other register bit by name. The checker uses hints only as guidance. It proved
the relation from the reference to the mutant's word-level design and from there to the
netlist, and its proof checker accepted the certificate.

The same procedure was run on the unmutated copy and on a copy with a real fault, bit 4 of
``x0 + x2`` cleared in ``sum2`` (line 29), which reaches the output through ``n2`` and the
first Horner stage. Each netlist is compared against the reference of the unmutated RTL
(161 register bits against 157 flip-flops, 14 outputs).

=============  ====================================  ====  ==============  =========
Netlist        Hints                                 Exit  Verdict         Wall time
=============  ====================================  ====  ==============  =========
Mutant 28      synthesis stages                      2     INCONCLUSIVE    364 s
Mutant 28      synthesis stages, settled outputs     2     INCONCLUSIVE    384 s
Unmutated      relation and synthesis stages         0     EQUIVALENT      19.1 s
Mutant 28      relation and synthesis stages         0     EQUIVALENT      341.4 s
Fault in sum2  relation and synthesis stages         1     NOT-EQUIVALENT  8.5 s
=============  ====================================  ====  ==============  =========

The first two runs had a wall budget of 900 s and the last three 1,800 s. All ran on two
cores with two threads. The fault run found a difference at ``early_sample[2]`` with a
trace of 10 cycles, so the relation cannot hide a change of the outputs.

The commands, the job file, the form of the hint file and the checker's closing lines
are kept with the tools, in ``tools/logs/mutant_28_equivalence.rst``.

The proof covers the column alone. The sign-off's mutant check was not run again and still
lists survivor 28, because it relies on its own proof, which ends undecided.
