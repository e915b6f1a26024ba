Top: first placement and spine height
=====================================

The top was synthesized against the slice's SS view (``make synth-top``; the
last synthesis gave 20,996 cells and 8 slices, 11,327 registers), floorplanned on the slice
abstract of slice run 2 (157.464 x 39.96 um), scan-swapped and placed at
1.1 GHz (``make place-top``). Setup is timed at SS with 5% OCV and 30 ps of
uncertainty in func, on ideal clocks and estimated wires; the last stage
times global-route wires. The slice's FF view did not exist when the runs
started, so its SS view stood in at FF and the hold column says nothing about
the slice pins. Global routing held back a quarter of every layer.

Spine height
------------

The plan set the spine at about 70 um until the first global route. The
floorplan rounds it to the top's M6 pitch, which gave 72.36 um (top 1). The
global route left one track of overflow there, and the busiest crossing of
the spine, 1,366 nets in column 2, used 47% of the derated tracks. We cut the
spine by one M6 pitch to 63.72 um (top 2 and top 3). The next pitch down,
55.08 um, was refused by the floorplan script:

.. code-block:: text

   floorplan: die 641.520 x 142.560 um (4.50:1), slice 157.464 x 39.960 um, spine 55.080 um, east end -4.536 um

.. code-block:: text

   spine 63.72 um high, 43.74 to 107.46 um
   tracks 1653 1328 995
       x_um     M2     M4     M6   nets    usage
      410.0    473    810    486   1546      59%
      641.9    117    244    150    492      17%
   Total          8302553       1317486           15.87%             5 /  0 / 100
   Tightest area (351.1, 50.2) (353.4, 52.4) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

The busiest point carries 1,546 nets, close to the planned 1,530, but it lies
in column 2 and not at the east end: the placer puts the request queues, both
arbiters and the W scheduler there, and only about 500 nets run on to the east
end.

.. list-table::
   :header-rows: 1

   * - Figure
     - top 1 (72.36 um)
     - top 3 (63.72 um)
   * - die
     - 719.28 x 159.84 um
     - 680.40 x 151.20 um
   * - east end
     - 73.22 um
     - 34.34 um
   * - WNS at detailed placement
     - 28.9 ps
     - -16.4 ps
   * - TNS at detailed placement
     - 0
     - -150.2 ps
   * - WNS on global-route wires
     - 44.6 ps
     - 7.0 ps
   * - overflow (tracks)
     - 1
     - 100
   * - cell area
     - 7,078 um\ :sup:`2`
     - 7,811 um\ :sup:`2`
   * - SLVT share
     - 4.9%
     - 5.4%

Top 2 had the same floorplan as top 3 on the netlist before the last
synthesis, and placed at 32.8 ps with 38 tracks of overflow.

Worst path
----------

Top 3 misses by 16.4 ps at detailed placement, inside the 45 ps allowed at
this stage. Every failing endpoint is in the W output skid of the master
interface:

.. code-block:: text

   Startpoint: m_axi_wready (input port clocked by clk)
   Endpoint: u_w_output.skid_count[4]$_DFF_P_
     450.0  450.0 v input external delay
      30.9  491.1 v rebuffer5083/Y (BUFx6f_ASAP7_75t_SL)
     ...      (five more buffers)
      33.1  649.2 v rebuffer25233/Y (BUFx6f_ASAP7_75t_SL)
     ...      (eleven cells of the skid count)
            870.5   data arrival time
            854.2   data required time
            -16.4   slack (VIOLATED)

The input keeps only 459 ps of the period after its 450 ps budget, and six
buffers spend 190 ps of it on wire: the placer put the W output skid
(1,619 um\ :sup:`2`) near x = 338 um, about 300 um west of its pin. The fix
belongs to the floorplan, which should keep the master interface beside the
east edge.

Fence trial
-----------

An inclusive fence over the east end for ``u_w_output``, the two arbiters'
output stages and ``u_return`` was tried twice. Drawn at the floorplan, it did
not hold: the scan swap makes new flops, and the units ended up at x = 416 to
646 um, outside it. Drawn after the scan swap, it held and placement met
timing (62.7 ps), but the global route failed:

.. code-block:: text

   Total          8302539       1744011           21.01%            47 / 41 / 102775
   Tightest area (640.7, 38.8) (643.0, 41.0) um: 2193% of what detailed routing can fill; 4.8% of the die is above 100%.
       641.9   1919   1716   1151   4297     160%

4,297 nets crossed into the 34 um east end through the spine's mouth, against
492 without the fence. The fence was taken out again. Its cause was not traced
further; the buffers that repair adds join no group and were left west of the
fence, which is one candidate.

Not checked
-----------

* Hold at FF with the slice's own FF view, and any clock tree.
* The early sign-off of the placed DEF: ``signoff/lightship_axi.toml`` does not
  exist yet, so ``make early-top`` stops with an error.
* Static drop of the top grid.
* Detailed routing; the overflow above is global-route only.
