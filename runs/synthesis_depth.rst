Synthesis and buffer depth
==========================

The first synthesis of the full RTL (commit f877103, ``flow/synth.tcl``,
slow Liberty, ABC delay script at 8 ns) used the planned depth of four
words and gave 38,566 cells, of which 35,241 are logic cells without
buffers and ties. That is about 4,200 over the planned 31,000, mainly
because the merge nodes' skid buffers and the event unit's counters and
divider came out larger than the plan's estimates.

We then synthesized the same commit at every accepted depth, each into its
own folder (``make synth HIT_BUFFER_DEPTH=N FLOW_OUT=build/depth/dN``).

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - buffers and ties
     - logic cells
     - flops
   * - 2
     - 33,725
     - 2,890
     - 30,819
     - 5,975
   * - 3
     - 35,639
     - 3,279
     - 32,344
     - 6,451
   * - 4
     - 38,566
     - 3,309
     - 35,241
     - 6,876
   * - 5
     - 40,634
     - 3,674
     - 36,944
     - 7,352
   * - 6
     - 42,230
     - 3,696
     - 38,518
     - 7,777

Each count includes the sixteen SRAMs. One step of depth moves about 1,500
logic cells and 450 flops, close to the plan's 1,600 cells.

Depth 2 comes nearest 31,000 logic cells, so ``HIT_BUFFER_DEPTH`` is 2. The
testbench passes at depth 2 with ``FIGURE merge_rate 1.0000``, because depth
sets the burst that a port absorbs, not the merge rate.

Not checked here: timing of any depth, and the cell growth from scan,
repair and the clock tree.
