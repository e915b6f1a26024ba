Scan shift, first run
=====================

``make scan-shift`` ran the chain-length report and the shift test on the
routed slice, on a broken copy of it and on the top after detailed
placement. Every chain passed, and the broken copy failed in exactly the two
chains that had been broken.

.. list-table:: Inputs
   :header-rows: 1

   * - Level
     - Netlist
     - Chain map
   * - slice
     - ``port_slice/9_final.v`` (md5 c372ada4)
     - ``port_slice/scan_chains.txt``, traced from ``9_final.def`` (md5 ced3026e)
   * - top
     - ``lightship_axi/5_detail.v`` (md5 d9d9c1bf), with the slice's
       ``9_final.v`` in all eight places
     - ``lightship_axi/3_stitch_chains.txt``, the stitching record (md5 516ce51b)

The top's layout was being rerun while the test ran. Three successive
versions of its netlist passed, and the digests above are of the last one.
The map is the stitching record because the top has no traced map yet.

Decisions
---------

The L and SL cells have no Verilog in the platform, so Yosys reads the TT
Liberty of both and writes the models into ``build/scan/cells.v``. It reads
the scan flop's function from its ``ff`` group (QN only) and the lockup latch
from its ``latch`` group, and skips the clock gate, whose model is taken from
``models/``.

The length of a chain is read from the shift at which ``scan_out`` first
leaves X. This needs a four-state run in which the flops start unknown, and it
catches a chain that is a flop short even where the data happens to match.

The targets check only that the netlist and the map exist, not their dates.
A map written before a later stage of the same layout is normal for the top,
and a map from another layout fails in the simulation anyway.

Chain-length report
-------------------

::

    chain count: 8 x 3 + 6 = 30, limit 32: pass
    balance: shortest 1886, longest 1988, 5.1% below the longest, limit 10%: pass
    chain report: pass

Results
-------

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops (map)
     - Length seen
     - ``scan_out``
     - Bits compared
     - Mismatches
     - Result
   * - slice 0, 1 (lockup to ``cfg_clk``), 2
     - 1,988
     - 1,988
     - true
     - 513 each
     - 0
     - pass
   * - top 0 to 23 (slices 0 to 7)
     - 1,988
     - 1,988
     - true
     - 513 each
     - 0
     - pass
   * - top 24 to 26
     - 1,887
     - 1,887
     - inverted
     - 614 each
     - 0
     - pass
   * - top 27 (lockup to ``cfg_clk``), 28, 29
     - 1,886
     - 1,886
     - true
     - 615 each
     - 0
     - pass

No macro enable left 0 during shift: the bound checkers saw 20,000 macro
clock edges on the slice and 160,000 on the top, and the model's own
same-address assertion did not fire.

Broken chain
------------

The copy cut chain 1 at flop 1,000 (``u_ring_node.u_config_cdc.dst_valid``,
scan input left undriven) and fed flop 500 of chain 2 from the net ahead of
flop 499, so that chain lost a flop::

       1   1988     -1         0       513         513      513            1988  FAIL
       2   1988   1987         0       513         450        0            1989  FAIL
    scan shift: 2500 shifts, 1 of 3 chains pass

Chain 0 passed. The target passes only when exactly the broken chains fail.

Run time
--------

At four threads and a machine load of about 13, all four targets took 15 s
from an empty ``build/scan/``, and the very first run took 123 s. Run one at a
time, the report took 0.3 s, the slice 9 s, the broken copy 9 s and the top
7 s.

Not checked
-----------

Capture with ``scan_en`` low, any timing (the cells have no delays, so hold on
the shift paths and the lockup latch's half cycle rest on the shift mode's
timing), the top's clock tree, which its netlist did not yet have, and the top
against a traced map of its final layout.
