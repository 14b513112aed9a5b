Lanes' shift views at the top
=============================

The top's flow and sign-off time ``shift`` with the lanes' functional
views, and flat timing stands in for the lanes' chains. A first attempt to
read the lanes' shift views in the top's shift scenes had shown up to
-254.8 ps of hold at the lanes' inputs and -323.1 ps of setup at global
route, and its cause had not been found. This record traces it.

The views
---------

The finished top of the reference build (the build that the README's
figures come from) was timed in ``shift`` with the lanes' shift views alone,
one corner a session. Hold at the lanes' chain inputs is 42.3 ps at SS and
28.2 ps at FF, and the worst hold is 27.8 ps and 9.5 ps, on the same paths
as the flat timing check (27.8 ps and 8.9 ps). The shift views are
therefore right, and so are the clock reference that they carry and the
``scan_clk`` latency inside the lane.

The top's flow
--------------

The attempt was repeated on a copy of the build, with the top's flow
reading each corner's shift view after its functional view and naming it in
that corner's shift scene. The router's timer then reports that the lane
cell is in two libraries of one corner, and that it takes the cell's pins
from the first and its delays from the last. The functional scenes were
therefore timed with the shift view's arcs, which have no converter data
groups and no functional paths:

.. list-table::
   :header-rows: 1

   * - Stage figure
     - Functional views (reference)
     - Shift views added
   * - Setup at SS after the clock trees (ps)
     - +2.8
     - -113.7
   * - Hold buffers after the clock trees
     - 713
     - 816
   * - Setup at SS at global route (ps)
     - +2.2
     - -170.2
   * - Hold buffers at global route
     - 956
     - 1,276

The route stage stops at its -37 ps limit. The first attempt failed the same
way. Its hold misses came from the same mix of arcs in the repair's view of
the lanes' inputs.

Conclusion
----------

The shift views can't be read beside the functional ones in one session of
the router's timer. The shift scenes would need corners of their own, with
every standard-cell library read again, which the flow does not have and
which was not tried. Sign-off takes one view of a block for each corner,
whatever the mode, so it cannot read the shift views either. Flat timing of
the top with four routed lanes in ``shift`` at SS and FF remains the
evidence for the lanes' chains, and the shift views are handed off with the
rest. The log excerpts are in ``tools/logs/shift-views-attempt.txt``.
