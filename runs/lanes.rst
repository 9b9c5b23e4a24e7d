Lane count
==========

The plan leaves ``LANES`` at 2 or 4 and asks for the value whose placed cell count comes
nearest to 50,000. Both values were synthesized from the same RTL with the project's
synthesis script (``flow/synth.tcl``, top parameter set on the Yosys command line), and
the 4-lane netlist of an earlier RTL state was also taken through global placement.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Flops
     - Standard-cell area (um2)
     - Placed cells
   * - 4
     - 61,102
     - 7,789
     - 7,542
     - 77,600 (earlier RTL, 77,538 synthesized, 111 repair buffers)
   * - 2
     - 35,657
     - 5,355
     - 4,343
     - see ``runs/place.rst``

Yosys reported, for 2 and 4 lanes::

   cells 35657    macros 8    flops 5355    clock_gates 44    slvt_share 0.144
   cells 61102    macros 8    flops 7789    clock_gates 46    slvt_share 0.149

At 4 lanes the correlator (about 29,000 cells) and the peak unit (about 30,000 cells,
eight 22-bit squares a cycle) alone exceed the planned size, and placement adds repair
buffers. At 2 lanes both halve. Two lanes are nearer to 50,000 placed cells, so the top's
default is ``LANES = 2``. The throughput budget then becomes 1,152 + 8,192 / 2 = 5,248
cycles per hypothesis.

Not run: a placement of the 4-lane netlist of the final RTL.
