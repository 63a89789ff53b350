Release 1.1
===========

Release 1.1 is the metal revision of release 1.0 built from commit 98e6a6c ("Find the view check's layout in the
sign-off report by its path, since the release 1.1 report also names the 1.0 DEF"). ``make signoff`` ran on a
clean checkout of that commit with an empty build folder and an empty home folder, 8 threads, and
``signoff run --release`` as the sign-off step of both configurations. It rebuilt release 1.0 to GDS (its final
DEF equal to the checksum recorded for release 1.0), applied the patches, ran the ECO stage, wrote the views of
both, and then:

- signoff/karst_dly.toml (release 1.0): ``SIGNOFF PASS``, 30 checks passed (lock, frozen, levels and faults not
  applicable), then every project check of 1.0, the view check and its bad input, and both equivalence proofs;
- signoff/karst_dly_eco.toml (release 1.1): ``SIGNOFF PASS``, 31 checks passed (lock, levels and faults not
  applicable), then every project check on the 1.1 layout, the view check and its bad input, the GDS comparison
  and its bad input, both equivalence proofs and the clock-leaf report.

It ended with ``PASS signoff: SIGNOFF PASS of both configurations and every project check on both layouts`` after
104.6 minutes. Lock was not applicable because a clean checkout has no locked files beside it; the locked limits
are the project's copy in signoff/, which every configuration includes. The sign-off reports are in
``release_1_1.txt`` and the project checks' lines in ``release_1_1_checks.txt``, beside this file. The patch and
its whole run with ``--record`` are in ``eco_1_1.rst``. The release run's figures equal that run's.

Results of release 1.1
----------------------

.. table:: Release 1.1 against release 1.0

   ===================================  ======================  ======================
   Figure                               Release 1.0             Release 1.1
   ===================================  ======================  ======================
   Setup slack, func, slow (ns)         +2.163                  +2.163
   Setup slack, func, fast (ns)         +4.605                  +4.404
   Setup slack, shift, slow (ns)        +20.721                 +20.721
   Hold slack, fast (ns)                +0.045                  +0.045
   Hold slack, slow (ns)                +0.288                  +0.288
   Cells added, removed, resized,       -                       0, 0, 0, 0
   moved
   Nets routed again                    -                       29, no other net
   Mask layers changed                  -                       8 of 33
   Cell area (um2)                      1,273,565               1,273,565
   Hold buffers (share of cell area)    1.45%                   1.45%
   Utilization, routed                  56.0%                   56.0%
   Static drop, VDD and VSS             0.066%, 0.061%          0.066%, 0.061%
   Power, workload (mW)                 52.8                    52.8
   Idle power (share of full load)      3.0%                    3.1%
   Flip-flops gated                     97.2% (10,118/10,409)   97.2% (10,118/10,410)
   SRAM clock advance, slow (ns)        1.34 to 1.60            1.34 to 1.60
   SRAM clock advance, fast (ns)        0.46 to 0.62            0.46 to 0.62
   Scan chains                          8, chain 3 of 1,463     8, chain 3 of 1,464
   Bench runs (items)                   13                      16
   Mutants caught, all and control      28 of 30, 20 of 20      29 of 30, 20 of 20
   ===================================  ======================  ======================

The idle window's standard-cell power is 1.740 mW against 57.020 mW at full load (``make check-idle-power`` on the
routed netlist of 1.1 with its own extraction, ``MUTE`` clear, as the workload run leaves it). The clock leaf of
the ``MUTE`` flip-flop gained 3.0 um of wire, and its arrival moved 15 ps later at slow and 7 ps at fast. The
least room of an SRAM clock advance to its window's edge stayed 0.05 ns, and the worst hold slack at an SRAM pin
0.180 ns, because the patch touched no SRAM clock.

Worst port slack of each interface in release 1.1 (``python3 runs/port_slack.py build/signoff/karst_dly_eco``):

.. table:: Worst port slack in ns

   ======================  =====  ==========  =========  ==========  =========
   Interface               Mode   Slow setup  Slow hold  Fast setup  Fast hold
   ======================  =====  ==========  =========  ==========  =========
   ``seq_*`` in            func   +2.257      +0.571     +4.404      +0.150
   ``seq_desc_ready`` out  func   +4.875      +0.705     +5.408      +0.264
   ``dly_*`` out           func   +4.087      +0.606     +4.770      +0.223
   ``ahb_*`` in            func   +8.652      +0.599     +12.175     +0.205
   ``ahb_*`` out           func   +12.412     +0.492     +12.933     +0.160
   ``scan_in*`` in         func   +3.702      +0.813     +4.961      +0.261
   ``scan_out*`` out       func   +3.384      +0.862     +4.969      +0.262
   every input             shift  +22.902     +0.571     +26.425     +0.150
   every output            shift  +26.107     +0.492     +27.692     +0.160
   ======================  =====  ==========  =========  ==========  =========

The ``seq_*`` inputs lost 0.6 ns of setup at slow (+2.856 in 1.0) to the new path from ``seq_desc_valid`` through
the ``CTRL`` write enable and the two multiplexers into the ``MUTE`` flip-flop, which the descriptor port's 5 ns
budget also binds.

Extra DRC rules
---------------

The whole runs leave out the kit's extra DRC rules, as a release over 10,000 cells does. They were run on the GDS of
release 1.1 built in the working checkout from the same commits (identical final DEF, and ``make check-gds-compare``
found 0 of 33 layers changed against the release run's GDS), with a copy of the configuration that differs only in
``extra_rules = true`` (``--only drc``, 8 threads, 60 minutes)::

    PASS  drc          3 of 3 items passed, 3580 s
            note: density was not checked

Not run
-------

The kit's density rules were not run, because the block carries no fill.
