Run place-r2: placer given the trial route's capacity (rejected)
===============================================================

The trial route of place-r1 overflowed the reduced capacity over the store
banks. The placer's own routing estimate used the full capacity, so it saw no
need to spread cells there. In place-r2 we set the same layer adjustment (0.5
on M2 to M7) before global placement, so that both judged capacity alike.

It made the congestion worse, not better. The placer spread cells in general
but kept filling the gaps beside the banks. The tightest area, at (95.8,
160.7) um, was 152% of what detailed routing can fill, and 4.0% of the die was
above 100%. The trial route read::

    M6              551333        383957           69.64%             7 /  0 / 36416
    Total          3414470       1981239           58.02%            27 / 17 / 74018

.. list-table::
   :header-rows: 1

   * - figure (trial route, clock nets left out)
     - place-r1
     - place-r2
   * - overflow of the reduced capacity (tracks)
     - 51,658
     - 74,018
   * - of it on M6
     - 30,709
     - 36,416
   * - die above what detailed routing can fill
     - 2.8%
     - 4.0%
   * - core_clk WNS on the trial routes (ps)
     - -172.8
     - -147.6

Placement timing was met in both. We took the adjustment out of the placement
stage again. The cause is where the cells sit, not how much room the placer
thinks it has, which place-r3 deals with.
