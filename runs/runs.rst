Runs
====

Timing is at SS with 5% OCV and 30 ps of setup uncertainty in func; hold is at
FF with 8 ps. Placement stages time ideal clocks on estimated wires. Nothing
is routed yet, so there is no overflow or DRC count. Area is the standard
cell area without taps. Register file timing rests on a typical-only view and
is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Commit, RTL
     - Record
   * - slice 1
     - detailed placement
     - 232.0
     - 0
     - -12.0, ideal clocks
     - not routed
     - not routed
     - 2,703
     - 802aff2, uncommitted slice RTL at ``OUTSTANDING`` = 8 (digest not kept)
     - port_slice_first_placement
   * - slice 2
     - detailed placement
     - 205.0
     - 0
     - -14.1, ideal clocks
     - not routed
     - not routed
     - 2,788
     - 802aff2, uncommitted slice RTL 0c595a458cf3
     - port_slice_ci_checks
   * - slice 2, clock trial
     - clock tree and repair
     - 152.6
     - 0
     - 5.0
     - not routed
     - not routed
     - 3,103
     - as slice 2
     - port_slice_clock_trial
   * - slice 3
     - detailed placement
     - 195.3
     - 0
     - -12.8, ideal clocks
     - not routed
     - not routed
     - 3,235
     - 8c38418, slice RTL 4f1b420152ae (``OUTSTANDING`` = 16)
     - port_slice_first_placement
   * - slice 3, clock trial
     - clock tree and repair
     - 177.3
     - 0
     - 5.4
     - not routed
     - not routed
     - 3,550
     - as slice 3
     - port_slice_clock_trial
   * - top 1, spine 72.36 um
     - global route after detailed placement
     - 28.9 (44.6 on routed wires)
     - 0
     - 0.9, ideal clocks
     - 1 track, global route
     - not routed
     - 7,078
     - 802aff2, rtl/common and rtl/top de52a3ecc7a4, slice 2 views
     - lightship_axi_first_placement
   * - top 2, spine 63.72 um
     - global route after detailed placement
     - 32.8 (42.6 on routed wires)
     - 0
     - 0.9, ideal clocks
     - 38 tracks, global route
     - not routed
     - 6,885
     - as top 1
     - lightship_axi_first_placement
   * - top 3, spine 63.72 um
     - global route after detailed placement
     - -16.4 (7.0 on routed wires)
     - -150.2
     - 0.8, ideal clocks
     - 100 tracks, global route
     - not routed
     - 7,811
     - as top 1, a later synthesis of the same RTL (20,996 cells)
     - lightship_axi_first_placement
   * - slice 4, routed
     - detailed route, fill and GDS
     - 217.6 (198.8 at sign-off)
     - 0
     - -2.6 (5.7 at sign-off)
     - 0 after global route (541 tracks in the first routes)
     - 0
     - 3,604
     - 6684ffd, uncommitted flow and constraints
     - port_slice_signoff_1
   * - slice 4, sign-off runs 2 and 3
     - whole sign-off, SIGNOFF PASS
     - 198.8
     - 0
     - 1.2
     - 0
     - 0
     - 3,604
     - d50ba00, the slice 4 layout
     - port_slice_signoff_2
   * - top 4, routed
     - detailed route, fill and GDS
     - 33.5
     - 0
     - 6.7
     - 32 tracks over the adjusted capacity, global route
     - 0
     - 8,680
     - d50ba00, uncommitted top flow and constraints, rtl/common and rtl/top b1cfcfc66c60, slice 4 views
     - lightship_axi_first_route
   * - top 5, slice scan pins on their edges
     - detailed route, fill and GDS
     - 22.2
     - 0
     - 3.9
     - 1 track over the adjusted capacity, global route
     - 0
     - 8,575
     - as top 4
     - lightship_axi_first_route
   * - top 6, slave inputs' least delay -10 ps
     - detailed route, fill and GDS
     - 19.7
     - 0
     - 5.3
     - 1 track over the adjusted capacity, global route
     - 0
     - 8,765
     - as top 4
     - lightship_axi_first_route
   * - top 6, whole sign-off 1
     - stopped after DRC, no verdict; slack 63 of 63, crossings failed
     - 19.7
     - 0
     - 5.3
     - as top 6
     - 0
     - 8,765
     - fe11693, the top 6 layout
     - lightship_axi_signoff_1
   * - slice 5, views with wires, hold repaired on extracted wires
     - whole sign-off, SIGNOFF PASS
     - 174.7
     - 0
     - 6.9
     - 0 after global route (422 tracks in the first routes)
     - 0
     - 3,655
     - f881180, RTL as frozen at 6d15d1a
     - port_slice_signoff_3
   * - top 7, M7 every 2.7 um, station fences, slice 5 views
     - detailed route, fill and GDS; flat timing met in every mode
     - 4.1 (flat 2.6)
     - 0
     - 8.2 (flat 7.3)
     - 547 tracks over the adjusted capacity on 515 edges, all with free tracks
     - 0
     - 9,191
     - a6b4e23, RTL as frozen at 6d15d1a
     - lightship_axi_signoff_2
   * - top 7, whole sign-off 2
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - 6.7
     - 0
     - 7.9
     - as top 7
     - 0
     - 9,191
     - a6b4e23, the top 7 layout
     - lightship_axi_signoff_2
   * - closure runs 1 to 7 (top and slice)
     - routed to GDS each; final checks met in run 7
     - 48.4 (run 7)
     - 0
     - 8.8 (run 7)
     - not read
     - 0
     - not read
     - working tree between 99b22a2 and 0328bfa
     - lightship_axi_closure_1
   * - slice, clean build of 6dff8bb
     - whole sign-off, SIGNOFF PASS, also with the release bars
     - 75.7
     - 0
     - 1.5
     - not read
     - 0
     - 3,670
     - 6dff8bb, RTL frozen at 615c0ba
     - clean_build_1
   * - top, clean build of 6dff8bb
     - whole sign-off with the release bars, SIGNOFF PASS
     - 43.1
     - 0
     - 9.7
     - not read
     - 0
     - 7,889
     - 6dff8bb, RTL frozen at 615c0ba
     - clean_build_1
   * - both levels, clean build of 58e33e0
     - hand-off views, final checks, flat timing; final DEFs those of release 1.0
     - 40.1, flat
     - 0
     - 2.4, flat
     - not read
     - not read
     - 3,670 and 7,889
     - 58e33e0, RTL frozen at 615c0ba
     - lightship_axi_views_2
   * - both levels, release 1.0.1, clean build of 0a954ce
     - whole sign-off with the release bars, SIGNOFF PASS at both levels
     - 75.7 slice, 43.1 top, 40.1 flat
     - 0
     - 1.5 slice, 9.7 top, 2.4 flat
     - not read
     - 0
     - 3,670 and 7,889
     - 0a954ce, RTL frozen at 615c0ba
     - release_1_0_1
   * - top, planned bus repeaters, working build of 002118e
     - routed top, hand-off views, final checks, flat timing, sign-off
       placement and power
     - 41.0 top, 39.4 flat
     - 0
     - 6.5 top, 2.4 flat
     - 5 at global route
     - 0
     - 3,670 and 6,473
     - 002118e, RTL frozen at 615c0ba
     - lightship_axi_repeaters_1
   * - both levels, planned bus repeaters, clean build of 118b011 with the release bars
     - whole sign-off, SIGNOFF PASS at both levels; final DEFs those of the working build
     - 75.7 slice, 43.2 top, 39.4 flat
     - 0
     - 1.5 slice, 1.5 top, 2.4 flat
     - not read
     - 0
     - 3,670 and 6,473
     - 118b011, RTL frozen at 615c0ba
     - lightship_axi_repeaters_1
   * - top, clock of double spacing and nine sizes, working build of c55025f
     - routed top, hand-off views, final checks, flat timing, sign-off
       placement, power and slack
     - 66.7 top, 63.6 flat
     - 0
     - 8.7 top, 2.4 flat
     - 324 at global route (one track on each of 324 edges, over the adjusted capacity)
     - 0
     - 3,670 and 6,422
     - c55025f (record a77765a), RTL frozen at 615c0ba
     - lightship_axi_clock_1
   * - both levels, release 1.1: clean build of a77765a with the release bars
     - whole sign-off, SIGNOFF PASS at both levels; final DEFs those of the working build
     - 75.7 slice, 66.7 top, 63.6 flat
     - 0
     - 1.5 slice, 8.7 top, 2.4 flat
     - not read
     - 0
     - 3,670 and 6,422
     - a77765a, RTL frozen at 615c0ba
     - lightship_axi_clock_1
   * - both levels, gated register file clocks, working build of 295b20d
     - routed to GDS, hand-off views, final checks, flat timing, the slice's
       whole sign-off, the top's sign-off placement, power and slack
     - 75.1 slice, 76.1 top, 75.9 flat
     - 0
     - 5.5 slice, 9.8 top, 6.5 flat
     - 489 at global route (433 edges over the adjusted capacity)
     - 0
     - 3,671 and 6,505
     - 295b20d, RTL frozen at b2551fd
     - release_1_2
   * - both levels, release 1.2: clean build with the release bars
     - make signoff from b38b15b: SIGNOFF PASS for the slice and every
       project check; the top's sign-off failed structure, then crossings,
       and its fourth try died with the session
     - 75.1 slice
     - 0
     - 5.5 slice
     - not read
     - 0
     - 3,671
     - b38b15b and de9d3c9, RTL frozen at b2551fd
     - release_1_2
   * - both levels, release 1.2 with the routed clock change order: clean
       build with the release bars
     - make signoff from ef29827: SIGNOFF PASS for the slice (record 25 of
       25); the top's sign-off failed constrained (scan_out[27]) and was
       stopped after ir
     - 75.1 slice
     - 0
     - 5.5 slice
     - not read
     - 0
     - 3,671
     - ef29827, RTL frozen at b2551fd
     - release_1_2
   * - top of release 1.2 laid out again, in a copy of that build
     - make handoff from 765397f, scan shift, BIST, four-state check, flat
       timing, final checks and repeater moves pass; the top's sign-off with
       the release bars running at landing
     - 69.8 top (flow's last stage), 73.4 flat
     - 0
     - 9.7 top (flow's last stage), 6.5 flat
     - 509 at global route (444 edges over the adjusted capacity)
     - 0
     - not read
     - 765397f, RTL frozen at b2551fd
     - release_1_2
   * - both levels, release 1.3: clean build with the release bars
     - make handoff and the targets of make signoff from 4eca1b6: every
       project check passes; SIGNOFF PASS for the slice (at e37161a, record
       renewed); the top's sign-off failed crossings and electrical, the
       rest running at landing
     - 62.9 slice, 77.3 top (flow's last stage), 72.1 flat
     - 0
     - 3.9 slice, 9.7 top (flow's last stage), 8.2 flat
     - 242 at global route (228 edges over the adjusted capacity)
     - 0
     - 3,705 slice
     - 4eca1b6, RTL frozen at 5770934
     - release_1_3
   * - both levels, release 1.3 laid out again with the test pins' trees sized
     - make handoff and the targets of make signoff from 6929131: every
       project check passes; SIGNOFF PASS for the slice; the top's record
       renewed and SIGNOFF PASS for the top with the release bars (f6ab460)
     - 62.9 slice, 81.2 top (flow's last stage), 73.6 flat
     - 0
     - 3.9 slice, 10.1 top (flow's last stage), 8.2 flat
     - 242 at global route (228 edges over the adjusted capacity)
     - 0
     - 3,705 slice
     - 6929131, RTL frozen at 5770934
     - release_1_3
   * - both levels, release 1.4: the top laid out again with the W skid of 30
     - make handoff and the targets of make signoff from bbed2ef: every
       project check passes; the top's record renewed (ab31977); built
       again from nothing at 22717b2 with the same final DEFs, SIGNOFF PASS
       with the release bars for the slice and for the top (30 checks,
       record 25 of 25, IR 0.70%, block power 161.80 mW)
     - 62.9 slice, 50.3 top (flow's last stage), 53.0 top (sign-off), 54.9 flat
     - 0
     - 3.9 slice, 10.1 top (flow's last stage), 9.7 top (sign-off), 8.2 flat
     - 275 at global route (258 edges over the adjusted capacity)
     - 0
     - 3,705 slice, 6,655 top
     - bbed2ef, RTL frozen at d356179
     - release_1_4

The RTL digest is the first 12 digits of the SHA-256 of ``rtl/common/*.sv``
and ``rtl/slice/*.sv`` read in name order.
