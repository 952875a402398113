==============================================
R40 Retire Grant Round Robin in the Bench
==============================================

1. Fault
========

Line 137 of ``rtl/rob_order.sv`` drives ``request_high``, the requests
above the retire grant's pointer. Without it the net is undriven, which the
bench's simulator in sign-off reads as 0, so ``request_pool`` is always
``request`` and the grant takes the lowest ready requester in every cycle:
a fixed priority in place of the round robin of *Timpanogos-ROB Interface
Specification*, section 10.1, case 20. The fault is applied to copies of
the RTL only.

With the fault, every run of the bench but ``relaxed_bank`` passes
(section 2). The order between ordering domains and relaxed lines is free
(section 6.1 of the same document), and the other bound that the bench
holds at the host port, the wait of a relaxed line behind its own bank's
other relaxed lines, is not lengthened by a fixed priority over the
requesters.

2. Test
=======

The ``relaxed_bank`` run, one of the bench's twelve, gains a step
``grant_round_robin`` (``11fa428``):

- Six ordering domains (0 to 5) take twenty strict requests each. The
  watched requests are one strict request of the last ordering domain
  (NUM_DOMAINS - 1, read from the ID register) and one relaxed request in
  each bank; the bench checks that the four relaxed tags lie in four banks.
- All 125 completions are sent with ``host_line_ready`` low, and the port
  opens 40 cycles after the last beat, so every requester is ready.
- At most 5 lines are queued or in flight when the port opens (case 11).
  Round robin then grants each watched requester after at most one grant of
  each of the other NUM_DOMAINS + 3 requesters, so each watched line must
  be among the first 5 + NUM_DOMAINS + 4 = 25 lines delivered.
- A fixed priority serves the six busy domains first. A domain retires at
  most every third cycle, so three or more of them are ready in every
  cycle, and the watched lines leave at the end of the backlog.

``tests/cases/grant_fixed_priority.patch`` removes the line in a copy of
the RTL, and ``make check-cases`` runs the ``relaxed_bank`` run on it and
counts only the grant bound as its expected failure (``e3b106d``).

The bench check of ``signoff run signoff/rob_top.toml --only bench``, on
``11fa428`` and on a copy with the line removed
(``runs/r40/grant-round-robin.txt``):

::

    commit 11fa428           lines 7 to 11 of 125, bound 25      PASS  bench  15 of 15
    request_high undriven    lines 117 to 124 of 125, bound 25   FAIL  bench  14 of 15 (relaxed_bank)

The check case, built at -O0, failed the same way with the first watched
line at 122, in 2.5 minutes.

3. Run R40
==========

CI (``bash .ci/run``) on a clean clone of ``11fa428`` with an empty HOME:
``7 passed, 0 failed`` in 25 minutes 56 seconds, on a machine that was also
running R40. The top's mutant draw gave 28 of 30 and 18 of 20 by the bench
alone, with survivors 15, 26 and 107; 111 was caught by a directed run
beyond the twelve, which counts outside a release.

Run R40 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of ``11fa428`` with an empty HOME. Its excerpt
(``runs/r40/make-signoff.txt``) equals R39's line for line apart from the
checks' times: SIGNOFF PASS ``rob_bank`` 28 and ``rob_top`` 29, "signoff:
every step passed", top +10.7 ps setup and +9.3 ps hold, and every own
check with R39's figures. The figures that ``--record`` wrote to
``runs/signoff.csv`` equal R39's, so the file is unchanged. Both layouts
were built again from the same RTL and scripts and gave R39's figures.

The clone was then pulled to ``e3b106d``, which adds the check case and
changes no input of a stage or of sign-off. On that build, each with its
own output folder (``runs/r40/``):

::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release excerpts hold R39's lines, in another order: the top caught
28 of 30 mutants and 18 of 20 in control logic by the bench alone
(survivors 15, 26, 107 and 111), the partition 29 and 19 (survivors 27
and 99). The new step adds no catch in sign-off's draw, which has no
mutant on the line of section 1.

``make handoff`` passed with R39's figures, worst input 1.57 ps
(``scan_in[12]``, SS), ``runs/r40/handoff.txt``. A first ``make
check-cases`` call, made before ``make handoff``, ended with ``0 cases
passed`` but its datasheet case stopped at the missing model comparison
("cannot run") instead of at its changed figure, so it is not a run of
record. A second call on ``e3b106d``, after ``make handoff``, ran every
case to its expected failure.

Commit ``2a27fb9`` then put the six patched-RTL bench cases (grant,
relaxed_hold in both simulators, fill pointer and the two assertion cases)
on one shared script. Each was first run on its own and gave its earlier
verdict line with exit 1. The clone was pulled to ``cd09c88`` and a third
call of ``make check-cases`` on the same build ran every case: every case
failed on its bad input, the grant case among them, both good scan
netlists passed, the datasheet case found its changed figure, and the call
ended with ``0 cases passed``, with the same lines as the second call
(``runs/r40/check-cases.txt``).

CI on a clean clone of ``cd09c88`` with an empty HOME: ``7 passed, 0
failed`` in 17 minutes 20 seconds.

4. Not Done or Left Open
========================

- The check bounds the grant for requesters that stay ready from the
  port's opening. It does not bound a requester that becomes ready while
  others are served, nor does it tell which ring order the round robin
  uses, since that order is free.
- The open items of ``runs/r39-release-2.2.rst`` section 5 stand as they
  were.
