Run tile-19: the tile after the timeout repair, on its fixed outline
====================================================================

Tile-19 is the first tile laid out after release 1.0. Its RTL differs from
tile-18's in one line: the tile's ``timeout`` register loads on
``slot_boundary``, the edge at which the head ages advance, instead of on
``slot_tick`` one cycle later (commit 4a04e1a). With the old load, a raised
``TIMEOUT`` met ages that had already advanced in that one cycle, and a head
stripe whose age reached the old value was made aged and stayed aged. The
same commit writes both outlines into the level settings, so the floorplan
no longer sizes the tile from its synthesis.

Run
---

``make tile-views`` ran from 04:00 to 04:33 UTC on 2026-12-25, with 8
threads on cores 0 to 7, from an empty build folder on a new machine. Later
commits changed the spine's RTL, ``flow/scripts/eco.tcl`` and
``flow/scripts/def_stubs.py``. ``make`` at the commit of this record rebuilds
tile-19: the tile's synthesized netlist was compared after the spine changes
and is identical (``md5sum``), the changed parts of the ECO script act only
in its repair branch, which tile-19's ECO did not enter, and the change to
``def_stubs.py`` is its usage message.

.. code-block:: text

   floorplan: die 94.608 x 117.720 um
   global_route slow: setup wns 25.1 ps, tns 0.0 ps, hold wns 22.4 ps, tns 0.0 ps
   global_route fast: setup wns 170.0 ps, tns 0.0 ps, hold wns 14.9 ps, tns 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   routed slow: setup wns 30.1 ps, tns 0.0 ps, hold wns 21.0 ps, tns 0.0 ps
   routed fast: setup wns 185.4 ps, tns 0.0 ps, hold wns 7.8 ps, tns 0.0 ps
   eco: nothing to repair, routed database kept

Sign-off
--------

``make signoff-tile SIGNOFF_FLAGS=--record`` ran from 06:07 to 06:50 UTC on
cores 12 to 14 with 3 jobs, beside the top's flow, with the testbench of
commit 9adaf6f:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 400 s
   PASS  coverage     3 of 3 items passed, 1735 s
   PASS  ir           2 of 2 items passed, 1901 s
   PASS  bench        15 of 15 items passed, 1932 s
   PASS  drc          3 of 3 items passed, 2166 s
   PASS  gatesim      24 of 24 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2287 s
   SIGNOFF PASS bargello_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make tile-checks`` then passed on the same database:

.. code-block:: text

   PASS SLVT cells 6190 of 31896 (19.4%, at most 32%)
   PASS outline at 51.6% utilization of synthesized cells and macros (target 52%)
   PASS skew at slow 52.3 ps over 5076 registers (tile share 60 ps)
   PASS scan shift: 5108 bits compared on 4 chains
   PASS reset: control outputs known in 200 cycles after 4 cycles of reset
   PASS bargello_tile slow scan_en: 5120 of 5120 endpoints (5076 flops, 44 clock gates), path 981.8 ps of 3000.0
   PASS bargello_tile fast scan_en: 5120 of 5120 endpoints (5076 flops, 44 clock gates), path 525.3 ps of 3000.0, hold slack 51.6 ps

The table below compares sign-off's figures with those of tile-18.

====================================  ============  ============
Figure                                tile-18       tile-19
====================================  ============  ============
Setup at SS (ps)                      +26.1         +30.1
Hold at FF (ps)                       +12.3         +7.8
Power (mW)                            79.5          79.4
Static drop on VDD                    0.365%        0.365%
Placed cells                          31,983        31,896
Wire (um)                             212,953       213,703
Skew at SS (ps)                       46.8          52.3
Mutants, all and control              29/30, 19/20  29/30, 19/20
Coverage, lines and branches          100%, 96.9%   100%, 96.9%
====================================  ============  ============

The mutant draw's survivors are 14 (all) and 106 (control), listed in the
Bargello-FAB testbench document. The bench took 62,456 cycles in its
longest run (``reset``), against 16,500 before the runs of commit 9adaf6f.
Hold at FF is 4.5 ps lower than tile-18's and the tile's own skew 5.5 ps
higher, both within their limits. DRC was drawn on 36 of the tile's 120
windows by sign-off's own draw, and no further draw was made.

Sign-off with the testbench of commit 59a04ff
---------------------------------------------

The testbench of commit 59a04ff (urgent aged requests: ``test=aging`` and
``test=match`` grown) was run through a full sign-off run of tile-19's
unchanged layout on 2026-12-25, from 16:15 UTC, in a checkout of commit
180d619 (bench unchanged since 59a04ff), on cores 12 to 14 beside the
top's ECO stage
(``make signoff-tile SIGNOFF_FLAGS=--record`` with tile-19's final files
kept, then ``make tile-checks``). Both passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 6111 s
   PASS  coverage     3 of 3 items passed, 6166 s
   PASS  mutants      2 of 2 items passed, 6548 s
   SIGNOFF PASS bargello_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS skew at slow 52.3 ps over 5076 registers (tile share 60 ps)
   PASS scan shift: 5108 bits compared on 4 chains
   PASS reset: control outputs known in 200 cycles after 4 cycles of reset

The layout figures are those above (setup +30.1 ps at SS, hold +7.8 ps at
FF, 79.4 mW, 0.365% on VDD, 31,896 placed cells). Mutants 29 of 30 and 19
of 20 (survivors 14 and 106), coverage 100% of lines and 96.9% of
branches. The bench's longest run is now ``match`` at 126,277 cycles.
``--record`` left ``runs/signoff.csv`` unchanged.
