============================================
First synthesis and the elastic-buffer depth
============================================

The first synthesis of each level ran with the project's own Yosys script
(``make lane-synth``, ``make top-synth``): clock gates inserted for register
enables, the ABC area script, mapping to the slow-corner library. Counts are
cells of the synthesized netlist, with the ABC buffers that the floorplan
removes given separately.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 14 20

   * - Level and RTL
     - Cells
     - ABC buffers
     - Flops
     - Clock gates
   * - lane, edbee10, ``EB_DEPTH`` 16
     - 12,487
     - not separated
     - 3,702
     - 179
   * - lane, c6cc696, ``EB_DEPTH`` 16
     - 15,434
     - about 1,100
     - 4,313
     - 239
   * - lane, 7177cf0, ``EB_DEPTH`` 8
     - 13,752
     - 972
     - 3,774
     - 231
   * - top, 97418f2
     - 47,718
     - about 10,100
     - 6,626
     - 135
   * - top, working RTL of 06:20
     - 88,175
     - 45,299
     - 8,482
     - 151

The first lane placement held 17,567 cells and the second 21,244, so four lanes
alone come to about 80,000 placed cells before the top's own 40,000 or so.
Every figure is far above the plan's 75,000 cells in all. The planned size
rested on 15,000 cells a level, and both levels carry more state in flip-flops
than that allows: the top's outstanding and loss bitmaps, reorder queues and
counters, and the lane's elastic buffer and read-back bookkeeping.

``EB_DEPTH`` is the only sizing parameter of the plan, between 8 and 24. Each
entry costs 67 flip-flops and its read multiplexer, about 200 generic cells,
so depth 16 took 3,213 generic cells and depth 8 takes 1,628. Depth 8 brings
the total nearest to 75,000, and it is chosen. The buffer never holds more
than two words at the rate mismatch, because the front end writes one word
per eight bytes. The lane bench's latency runs measured 33.53 ns at both
depths (limit 58.55 ns).

What was not done: the top's size was not brought back to the plan's 15,000
cells. The synthesized top stays below the 45,000 logic cells that the
sign-off size check allows for the specification's 30,000-cell ceiling.
