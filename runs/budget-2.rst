Second tile budget
==================

The tile's port budgets were revised once, from the boundary slack table of
the first flat run (run fab-10 on tile-09, ``fab-10.rst``). The derivation
and both tables are in the specification's timing budget section. The first
budget stays in ``constraints/bargello_tile/budget_first.sdc``; the flow and
sign-off read ``budget_second.sdc``.

Cause
-----

The first budget gave every spine-edge port 650 ps outside the tile. Flat
timing showed that the top used 208 to 440 ps of it on the tile's inputs and
13 to 180 ps on its outputs, while the tile closed standalone with 18.6 ps
at ``link_in`` and 3.2 ps on an internal path:

.. code-block:: text

   func   slow    link_in     18.6 / 26.7     228.5 / 209.2   244.0 / 216.5   233.2 / 205.2   244.4 / 202.9
   func   slow    grant       40.7 / 58.7     522.7 / 198.7   483.1 / 223.4   526.1 / 193.5   499.9 / 224.6
   func   slow    link_out    111.0 / 128.7   752.4 / 4.5     748.4 / 2.0     753.5 / 4.9     749.3 / -4.8

Hold failed flat only at the tile's outputs, on the top's side of the
boundary (-13.4 ps at ``link_out``, FF, R180).

Change
------

Each spine-edge group's maximum delay is the first budget less the slack
that flat timing found beyond the standalone slack, plus 100 ps for the
top's next run, and 62 ps more on outputs because the top's next run clocks
the tiles 62 ps later against the spine. Budgets in ps:

==========  =====  ======
Group       First  Second
==========  =====  ======
link_in     650    550
grant       650    310
rx_start    650    350
count       650    460
control     650    500
link_out    650    180
request     650    200
served      650    330
count_pop   650    320
release     650    350
==========  =====  ======

The outer edge (ingress 500 ps, egress 450 ps), the scan ports (650 ps) and
every minimum delay (0 ps) are unchanged. Sign-off's port entries in
``signoff/bargello_tile.toml`` follow the second budget. The tile's setup
margin in its flow went from 10 to 20 ps at the same time, since the
spine-edge paths no longer compete with the internal ones.

Results under the second budget are in ``tile-10.rst`` (standalone) and the
second boundary table in ``fab-11.rst`` (flat).
