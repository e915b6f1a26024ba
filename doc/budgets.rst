lightship-axi port budgets
==========================

The block's port constraints count from the mean clock arrival at the
registers of the level they constrain, at each corner, in the form of the
sign-off command's mean-arrival reference. An input delay is the time taken
outside the level after that arrival, and an output delay the time the
outside needs before the next one. The hand-off SDC of each mode and corner
gives the same budgets with the reference resolved into numbers
(*lightship-axi integration notes*, Hand-off views).

Top
---

These are the die pins' budgets, and the SoC is held to them. Those of the
slave and master ports and the ring are the specification's.

.. list-table:: ``lightship_axi``, func and mbist (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input, min to max
     - Output, min to max
   * - ``s*_axi_*``
     - ``clk``
     - 0 to 320
     - 0 to 320
   * - ``m_axi_*``
     - ``clk``
     - 0 to 450
     - 0 to 450
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``cfg_clk``
     - 0 to 2000
     - 0 to 2000
   * - ``test_mode``, ``mbist_en``
     - ``clk``
     - 0 to 450
     -
   * - ``scan_en``, ``scan_in*``, ``scan_out*``
     - ``clk`` (the ring-ended chains' ``scan_out``: ``cfg_clk``)
     - 0 to 200, hold only on ``scan_in*``
     - 0 to 200, hold only
   * - ``rst_n``, ``cfg_rst_n``
     - ``clk``, ``cfg_clk``
     - asynchronous; release within 909 ps of the first synchronizer stage
     -

The scan ports carry shift data alone, so func and mbist time only their
hold. In shift mode every port has 0 to 2000 ps of the 10 ns period, and the
resets keep their bound.

Slice
-----

The slice's budgets are those of *lightship-axi floorplan*, Slice port
budgets, where each is derived. The table gives the worst margin on each
side of each group: the top's, read at all eight copies by the final checks
against the slice's views, and the slice's own, its worst slack on paths from
or to those pins. Both are from the layouts of the clean build of commit
6dff8bb (*Clean build beside the locked files*), in func; mbist gives the
same.

.. list-table:: ``port_slice``, func and mbist (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - Top's margin, setup / hold
     - Slice's margin, setup / hold
   * - ``s_axi_*`` in
     - -40 to 450
     - 91.0 / 46.6
     - 87.2 / 9.0
   * - ``s_axi_*`` out
     - -50 to 470
     - 36.8 / 23.2
     - 121.7 / 7.4
   * - ``ar_req_*``, ``aw_req_*``
     - -50 to 420
     - 49.3 / 17.8
     - 172.9 / 20.0
   * - ``w_out_*``
     - -50 to 600
     - 66.7 / 75.3
     - 58.2 / 8.7
   * - ``r_in_*``, ``b_in_*``, credits, ``w_release``, BIST bus, ``rst_n``
     - 10 to 400
     - 74.8 / 28.2
     - 143.9 / 17.0
   * - ``scan_in*``
     - 0 to 450
     - 98.3 / 45.0
     - 259.3 / 11.5
   * - ``scan_out*``
     - -50 to 450
     - 86.2 / 23.9
     - 197.7 / 9.0
   * - ring in (``cfg_in_*``, ``cfg_rst_n``)
     - 0 to 2000
     - 787.2 / 100.6
     - 2697.3 / 7.6
   * - ring out (``cfg_out_*``)
     - -50 to 2000
     - 636.8 / 71.0
     - 2788.9 / 9.6
   * - ``slice_index``, ``test_mode``, ``scan_en``, ``mbist_en``
     - 0 to 200
     - tied or held by case analysis
     - tied or held by case analysis

On the top with planned bus repeaters (commit 002118e, *Top: planned bus
repeaters*) the top's worst margins over all groups were 64.9 ps input setup,
26.3 ps input hold, 5.7 ps output setup (``s_axi_rdata[125]`` of
``u_slice7``) and 17.1 ps output hold. With the clock of double spacing and
nine sizes (commit c55025f, *Top: clock skew by cause*), where the slices'
clock pins lie within 5.4 ps of each other at SS against 23.3 ps before,
they are 86.2 ps input setup (``r_in_data[14]`` of ``u_slice3``), 26.1 ps
input hold, 25.9 ps output setup (``s_axi_rdata[118]`` of ``u_slice1``) and
19.2 ps output hold; the slice's side is unchanged.

Release 1.2 (commit 295b20d, *Release 1.2: gated register file clocks*)
relaid the slice with its register file clocks gated and delayed the top's
western clock taps. The top's worst margins are then 58.2 ps input setup
(``r_in_data[58]`` of ``u_slice7``), 26.0 ps input hold (``w_release`` of
``u_slice3``), 32.2 ps output setup (``s_axi_rdata[26]`` of ``u_slice1``) and
15.2 ps output hold (``ar_req_qos[3]`` of ``u_slice2``). The slice's own
margins, setup / hold in ps, are 74.1 / 8.6 (``s_axi_*`` in), 125.9 / 10.2
(``s_axi_*`` out), 188.8 / 9.3 (requests), 71.5 / 1.4 (``w_out_*``), 115.7 /
24.9 (spine inputs), 267.0 / 18.8 (``scan_in*``), 208.0 / 9.6
(``scan_out*``), 2634.2 / 7.5 (ring in) and 2801.4 / 6.1 (ring out). The
``w_out_*`` hold margin fell from 8.7 to 1.4 ps.

The top's margins come from ``make final-checks`` (the worst over the eight
copies, R0 and MX, at SS for setup and FF for hold). The slice's come from
``make slice-port-margins``, which times the slice's final layout with its
extracted wires and the func constraints, SS for setup and FF for hold. In shift mode every slice
port has 0 to 2000 ps.
