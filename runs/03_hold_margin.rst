Run 3: hold margin of 25 ps
===========================

Run 2 met hold at sign-off by only 4.4 ps, at the fast corner in shift mode, and
the flow's estimates had shown 15 ps there. We tried a margin of 25 ps in the
repair behind the tree and at global route to keep more in hand after
extraction.

The margin falls mostly on the scan hops, where a flop's QN drives the next
flop's SI pin through a short wire, and many more of them sit between 15 and
25 ps than below 15. The repair added 8,181 hold buffers behind the tree,
against 1,988 at 15 ps, and the cell area rose by 5%, from 9,170.13 to
9,630.88 um2 of movable cells (the repair's log lines are among the log
excerpts in ``tools/README.rst``).

Every one of those buffers toggles on each shift edge, and the shift workload is
one of the two drop limits. We went back to 15 ps, which met hold at sign-off,
and judge the margin again on the shift power.

.. list-table::
   :header-rows: 1

   * - Figure
     - 15 ps
     - 25 ps
   * - Hold buffers behind the tree
     - 1,988
     - 8,181
   * - Cell area after global route (um2)
     - 9,223
     - 9,691
   * - Utilization
     - 58.3%
     - 60.2%
   * - Setup at global route (ps)
     - +52.4
     - +49.2

The 25 ps layout was not signed off.
