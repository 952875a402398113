==============================================================
R38 and R39 Release 2.2, Hand-off Models and Sign-off
==============================================================

1. Fault
========

In run R37 (commit ``4315f36``) ``make handoff`` built every view, but the
comparison of the top's timing models with flat timing of both netlists
failed at ``scan_in[0]``, ``[4]``, ``[8]`` and ``[12]``, the inputs that
enter chain 0 of each partition: setup up to +10.01 ps and hold up to
-8.04 ps at SS, against 5 ps (``runs/r37/handoff.txt``).

The partition's Liberty views were written from the layout tool's own
extraction, and flat timing reads sign-off's OpenRCX extraction. On R37's
partition the first gave 41.28 pF of net capacitance and the second
38.04 pF on the same DEF (8.5% less). Inside the partition, ``scan_in[0]``
drives two INVx1 on a 143 um wire to the chain head, each with about
100 ps of slew, whose outputs read 7.46 against 7.05 fF and 9.39 against
8.66 fF in the two extractions, and the arc follows that difference. Flat
timing of R37's two netlists with the partition's own extraction in place
of sign-off's agreed with R37's models within 1.47 ps at every port, so
the transition at the pin accounts for about 1.5 ps and the extraction for
the rest.

A dont_touch buffer at each input pin, tried first, did not mend it:
repair then put the two INVx1 behind the buffer, the models still missed
by 6.5 ps at the same pins, and the buffer's delay left ``scan_in[0]``
42 ps short of setup at the top before its timing rounds. It was not
kept.

2. Mend
=======

``flow/lib/extract.tcl`` extracts the partition's final DEF in OpenROAD
with the platform's rules and via resistances (``60ad0a6``). On R37's
partition its SPEF equals sign-off's SS parasitics line for line, apart
from the date. The partition's views are written in two sets
(``804f70d``):

- ``views/``, timed on that SPEF, which sign-off, the hand-off and flat
  timing take;
- ``layout_views/``, timed on the layout tool's own extraction as before,
  which the top's synthesis, layout stages and timing rounds take.

Run R38 (clean clone of ``9041206``, empty HOME, eight threads) laid the
top out on the OpenRCX views alone. Its synthesis and every later stage
changed with them, and the clock tree put the port registers' mean 36 ps
later and ``u_bank0``'s clock pin 10 ps earlier than R37's. The scan input
paths into ``u_bank0``, which run from the ports on the right edge over
``u_bank1``, lost up to 62 ps, and the timing rounds stayed at +5.9 ps of
setup at SS (``u_bank0/scan_in[0]``) from the second round on, against the
10 ps margin. The run was stopped after the fourth round. A setup repair of
the partition with 160 ps more outside delay at its scan inputs, tried on
the side, gained only 9 ps at chain 0, since hold padding sets those paths,
and was not kept. Hence the two sets: with ``layout_views`` the top's
synthesis netlist and routed DEF equal R37's.

The three Verilator cases of ``make check-cases`` now compile at -O0
(``d8c8f6d``): at -O1 the bench's largest function took about an hour in
the compiler in each case, at -O0 the whole build took 1.5 minutes, with
the same verdicts.

3. Run R39
==========

Run R39 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of ``804f70d`` with an empty HOME. The partition's layout equals
R37's, and so does the top's final DEF after the first timing round
(``runs/r39/make-signoff.txt``):

::

    PASS  margins  rob_top setup func SS: +10.7 ps (at least +10.0), 16 lockup latch ends borrowing left out
    PASS  margins  rob_top hold func FF: +9.3 ps (at least +5.0)
    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every step passed

The first round failed sign-off's electrical check on the same four nets
as R37's, and one round mended them. Port skew is 43.6 ps at SS, the top's
power 204.273 mW (R37 204.279, from the partition views' power), and every
own check passed with R37's figures (flat timing 18 of 18, worst +10.6 ps
setup and +8.2 ps hold; clock slew 75.6 ps; instance IR 2.62%; SLVT 7.7%
and 7.5%).

The release runs were made on R39's build, in the clone, each with its own
output folder, after make signoff had recorded both levels' figures
(``runs/r39/``):

::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition caught 29 of 30 mutants and 19 of 20 in control logic
(survivors 27 and 99) with 99.2% of lines and branches by the bench alone,
and the top 28 of 30 and 18 of 20 with 99.6% of lines and 99.1% of
branches (survivors 15, 26, 107 and 111). The draws are R37's, since the
RTL and bench are unchanged.

``make handoff`` passed (``runs/r39/handoff.txt``): the view check, the
reference pin reports, and the comparison of each model with flat timing
at every corner.

::

    PASS  handoff_compare: 7749 figures compared
    SS: Worst difference of the inputs without rst_n: 1.57 ps at scan_in[12]
    TT: Worst difference of the inputs without rst_n: 1.39 ps at scan_in[12]
    FF: Worst difference of the inputs without rst_n: 1.38 ps at scan_in[4]

``make datasheet RUN=R39 COMMIT=804f70d`` wrote the 13 figure tables of the
integration notes from that build, and ``make datasheet-check`` passed.
The IR maps and layout pictures were drawn from it; only the top's two IR
maps changed, as its power did.

``make check-cases`` ran in full on R39's build in one call
(``runs/r39/check-cases.txt``):
every case failed on its bad input as it should, both good scan netlists
passed, the datasheet case found its changed figure, and the call ended
with ``0 cases passed``. The three Verilator cases (release 1.0's picker
and the two assertion cases) took about two minutes each, and the whole
call eleven minutes.

4. Before and After
===================

=======================================  ===============================  ==============================
Figure                                   R37 (``4315f36``)                R39 (``804f70d``)
=======================================  ===============================  ==============================
models against flat timing, worst input  +10.01 ps (``scan_in[12]``, SS)  +1.57 ps (``scan_in[12]``, SS)
make handoff                             FAIL (8, 8 and 4 faults)         PASS
integration notes' tables                R27's                            R39's
rob_top setup, func SS (margin 10 ps)    +10.7 ps                         +10.7 ps
rob_top hold, FF (margin 5 ps)           +9.3 ps                          +9.3 ps
port skew at the top (limit 50 ps)       43.6 ps                          43.6 ps
power at TT                              204.279 mW                       204.273 mW
make check-cases                         not run to its end in one call   0 cases passed, in one call
=======================================  ===============================  ==============================

5. Not Done or Left Open
========================

- The top's layout stages close on views timed on the layout tool's own
  extraction, and sign-off judges them with the OpenRCX views; the top laid
  out on the OpenRCX views (R38) missed its setup margin.
- Each partition's ``scan_in[0]`` still drives two INVx1 on its 143 um wire
  to the chain head. The models now follow that arc within 1.57 ps, but
  the arc stays steep in the transition at the pin and in the wire's
  capacitance.
- Mutants 26, 107 and 111 at the top, and the other open items of
  ``runs/r37-release-2.2.rst`` section 5, stand as they were.
