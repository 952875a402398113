==================================================
R19 Release 1.0 Rebuilt on a Replaced Machine
==================================================

1. Run
======

The machine that ran R18 was replaced. A clean clone of commit ``a64559f``,
release 1.0, then ran ``make signoff`` on the new machine at eight threads,
with ``build/`` and HOME empty and without ``--record``, in 33 minutes. The
same build was judged by ``signoff run --release`` at each level, each with
an output folder of its own and the lock compared, while ``make handoff``,
the pictures, the IR maps and the congestion map ran on it. ``make
check-cases`` followed, first at ``a64559f`` and then with the notes and
records of commit ``e5faf93``, which change no source of the layout.

2. Results
==========

Every figure came out as in R18. Without ``--record`` the sign-off compares
the run's main figures with ``runs/signoff.csv`` as written by R18, and that
check passed at both levels, so each verdict counts one check more than R18's
make signoff.

::

    SIGNOFF PASS rob_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    signoff: every step passed

The comparison with R18 is listed below.

=================================  =====================  =====================
Figure                             R18                    R19
=================================  =====================  =====================
rob_bank verdict, make signoff     PASS, 28 passed        PASS, 29 passed
rob_top verdict, make signoff      PASS, 29 passed        PASS, 30 passed
rob_bank verdict, --release        PASS, 29 passed        PASS, 29 passed
rob_top verdict, --release         PASS, 30 passed        PASS, 30 passed
rob_top ECO rounds                 1                      1
rob_top setup, func SS             +12.0 ps               +12.0 ps
rob_top hold, func FF              +8.4 ps                +8.4 ps
rob_bank setup, func SS            +45.2 ps               +45.2 ps
Flat, worst hold at FF             +7.6 ps                +7.6 ps
Clock pin slew, worst at SS        75.7 ps of 80          75.7 ps of 80
Worst drop at an instance          2.96% (u_bank3 VSS)    2.96% (u_bank3 VSS)
rob_top power                      201.57 mW              201.57 mW
=================================  =====================  =====================

The layout pictures, the congestion map and the IR maps of both levels and
of each instance are byte for byte those in ``doc/images/``. The hand-off
check output and the model comparison are the same as those kept in
``runs/r18/``. ``make datasheet-check`` passed with the notes as written from
R18. ``make check-cases`` listed one case as passed at ``a64559f``, the
datasheet case as in R18, and ``0 cases passed`` with the notes of
``e5faf93``.

3. Models at TT and FF
======================

The hand-off check of R18 compared only the SS model with flat timing. After
the release, ``make handoff`` was extended to time flat and model at each
corner and to hold the model in static timing at each corner to 5 ps of flat
timing, every port but ``rst_n`` excepted as before. The extended scripts
ran on the R19 build of ``a64559f``, whose layout and views they do not
change. The SS comparison came out as kept in ``runs/r18/``, and the worst
differences are listed below, in ps.

=======  ======================  ===========================
Corner   Inputs                  Outputs
=======  ======================  ===========================
SS       +3.10 (ahb_hwdata[23])  -1.00 (host_line_tag[2])
TT       -2.32 (link0_valid)     +1.10 (host_line_data[175])
FF       -2.75 (link0_valid)     +0.70 (link0_credit)
=======  ======================  ===========================

::

    PASS  handoff_compare: 7581 figures compared
    Each difference of this table but rst_n's is held to 5 ps: 0 over it.

The TT and FF comparisons are kept in ``runs/r19/``.

The integration notes were written again from this build with ``make
datasheet RUN=R19 COMMIT=a64559f``, which changed only the model table and
the run named in them, and ``make datasheet-check`` and ``make check-cases``
(``0 cases passed``) then ran on the same build.

4. Reference Pin at TT and FF
=============================

The resolved SDC names one reference pin for every port budget, the clock
pin nearest the mean arrival at SS. ``make handoff`` now also writes
``reference_pins.txt``, the clock arrival at that pin less the arrival at
the pin nearest each corner's own mean. On the R19 build it reads as below,
the same in both modes, so a budget read from the resolved SDC at TT or FF
is off by at most 1.3 ps.

::

    mode   corner     late    early
    func   SS        +0.00    +0.00
    func   TT        +0.59    -1.13
    func   FF        -0.09    -1.28

The script was seen to fail on a resolved SDC without a reference pin.

A second clean clone, of commit ``77f524e`` with the comparison at every
corner, then ran ``make signoff``, ``make handoff``, ``make
datasheet-check`` and ``make check-cases`` on this machine, and every step
passed (``SIGNOFF PASS`` at both levels, ``0 cases passed``). The same
build, moved on to commit ``7cdb20c``, built ``reference_pins.txt`` with the
figures above, held the notes to the build and again listed ``0 cases
passed``.

5. Open
=======

Nothing changed in what R18 left open, but for the model comparison, which
now covers every corner, and the reference pin, whose error now has a
figure. The run shows that the release rebuilds from its
committed files on another machine at the same thread count. It does not
show that other thread counts give the same layout.
