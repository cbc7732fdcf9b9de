Speed grade trial at 937.5 MHz
==============================

Before any change for the 937.5 MHz grade we synthesized the flush fix's
patched RTL at 1066.6 ps with the stepping's synthesis script, and laid it
out on the stepping's floorplan with the stepping's settings, pins, scan
swap and stitch, clock gates, 5% OCV and 30 ps of setup uncertainty
(``make g938-trial``). The run went on through the clock tree, routing and
extraction, so that the classes are seen on extracted wires too. All
figures are the flow's own timer at SS, not sign-off's.

Synthesis reported 33,192 cells, 10,322 of them registers, and an estimated
5 ps to spare at 1067 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS
     - hold (ns)
     - hold cells
     - SLVT
   * - placement, ideal clock
     - +0.046
     - 0
     -
     -
     -
   * - clock tree
     - +0.005
     - 0
     - +0.0057
     - 1,730
     - 8.0%
   * - global route
     - +0.007
     - 0
     - +0.0100
     - 3,501
     - 11.9%
   * - final, extracted
     - +0.003
     - 0
     - +0.0083
     - 3,501
     - 11.9%

Path classes
------------

``scripts/path_classes.tcl`` sorts every endpoint within 150 ps of failing
into the first class that its path matches, by startpoint, endpoint and
register. The table gives the final stage on extracted wires. The goal for
the grade is +50 ps at SS.

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - below 0
     - below 50
     - below 100
     - worst path
   * - map DRAM R and B inputs
     - +3.3
     - 0
     - 102
     - 255
     - ``axi_rid[1]`` to ``u_axi.fill_full``
   * - ``axi_arready``, ``axi_awready``, ``axi_wready``
     - +62.7
     - 0
     - 0
     - 28
     - ``axi_arready`` to a clock-gate enable
   * - front-end and back-end inputs
     - +32.3
     - 0
     - 7
     - 54
     - ``be_ready`` to ``u_egress.credits[2]``
   * - outputs to the map DRAM
     - +119.8
     - 0
     - 0
     - 0
     - ``u_axi.axi_araddr[17]`` to its port
   * - outputs to the front end, back end and register port
     - none within 150 ps
     -
     -
     -
     -
   * - clock-gate enables
     - +120.6
     - 0
     - 0
     - 0
     - ``u_hazard.fresh[51]`` to a miss-table entry's gate
   * - SRAM read to tag compare and way select
     - none within 150 ps
     -
     -
     -
     -
   * - write-pointer read, bypass and increment
     - none within 150 ps
     -
     -
     -
     -
   * - hazard compare against the table and the cursor
     - +135.2
     - 0
     - 0
     - 0
     - ``u_ingress.read_slot`` to ``u_hazard.fresh[145]``
   * - miss table
     - +126.7
     - 0
     - 0
     - 0
     - ``u_hazard.fresh[61]`` to a stored key
   * - other register paths
     - +103.8
     - 0
     - 0
     - 0
     - ``u_zone_map.zl_same`` to ``u_egress.out_result[45]``

Every path into or out of an SRAM kept 160 ps or more (into
``u_zone_desc.u_zone1`` +166.4 ps, out of ``u_map_cache.u_tag1`` to
``u_egress.out_result[4]`` +160.5 ps). Before the clock tree the inputs
looked better (map DRAM inputs +45.5 ps, ready inputs +108.7 ps), because
their budgets count from the mean register arrival only once the tree
stands.

Two kinds of input path miss the goal:

- The response ID check decodes the arriving ID against the outstanding
  reads and writes in the cycle of the beat, so logic stands between the
  port and the register::

      650.0 1009.1 v input external delay
       13.4 1022.4 v axi_rid[1] (in)
       25.5 1047.9 v input268/Y (BUFx6f_ASAP7_75t_SL)
       31.8 1079.7 v _48240_/Y (OR3x1_ASAP7_75t_SL)
      ...  (eight more gates)
       22.8 1339.2 ^ hold12241/Y (HB1xp67_ASAP7_75t_L)
            1339.3   data arrival time
            1342.6   data required time
               3.3   slack (MET)

  The same check puts ``axi_rid`` to ``u_csr.error_stray`` at +28.6 ps and
  ``axi_bid`` to ``u_axi.b_valid`` below +50 ps.
- The plain input registers (``axi_rdata`` to ``u_axi.read_data``, most of
  the class, and ``be_ready`` to ``u_egress``) carry delay cells from hold
  repair. One ``axi_rdata`` bit had four of them, 260 ps at
  SS, and kept 57 ps of hold at FF where it needed none::

      650.0 1009.1 v input external delay
       44.0 1055.1 v input68/Y (HB2xp67_ASAP7_75t_L)
       81.0 1136.3 v hold9214/Y (HB4xp67_ASAP7_75t_L)
       81.6 1218.0 v hold9215/Y (HB4xp67_ASAP7_75t_L)
       64.8 1282.8 v hold10595/Y (HB3xp67_ASAP7_75t_L)
       32.0 1315.0 v hold11832/Y (HB1xp67_ASAP7_75t_L)
               31.5   slack (MET)

  Hold repair pads ends that already meet its margin, and at the stepping's
  1201.9 ps that cost nothing.

Decisions
---------

- RTL: the response ID check moves behind the response registers, so that
  ``axi_rid`` and ``axi_bid`` reach registers alone
  (``eco/g938_rtl.patch``, design review G1 and after).
- Layout: hold is repaired only where it misses, at the clock tree and at
  global route, and a last repair on the routed database keeps 5 ps of
  hold.
- No change for the ready inputs (+62.7 ps), the outputs, the SRAM paths,
  the hazard compare or the write-pointer loop, which all keep the goal.
  Skid buffers on AR and AW and a register slice on R and B are not
  needed.
- The SRAM clock advance of 90 ps stays, because the paths into and out of
  the SRAMs keep about the same slack (+166 and +160 ps).

Not checked here: the fast corner's setup, power and drop. The trial is
not signed off.
