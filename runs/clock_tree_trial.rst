Clock tree and global route trial
=================================

This run tried the clock tree and global routing on a copy of the flow at
commit ``c42596f``. Its hook scripts are not in the flow yet, because they move
the 32x46 files off the core edge and the floorplan check then fails (see the
end of this record). Before the tree the hook moved each clock controller to
its pin and took the 16 register files off their clock nets. The tree was
built from LVT buffers with the clock wires priced at M5 and the skew bounded
at 50 ps. After it the hook hung each register file on the register tree
through a buffer beside its clock pins, read the constraints again with
``clock_tree_built`` set, so that the port budgets follow the tree, and
repaired setup and hold at both corners with a hold margin of 5 ps. Detailed
routing was not run.

The first tree put ``clk_core`` 460 ps from its pin at SS and ``clk_smp``
393 ps, against the limit of 350 ps. The tree builder had taken RVT buffers,
the controllers stood 25 and 64 um from their pins, and one register file
hung on the controller's output loaded the clock multiplexer (AO22x2) with
31 fF, so that the edge at the tree's root took 174 ps. The trial then named
LVT buffers, moved the controllers to their pins and never tapped the
controller's output. The mean insertion at SS fell to 318 and 308 ps.

Global routing then stopped with no pin access on all 608 pins of the
four 32x46 register files. Flush with the north core edge, their M4 pins
lay between tracks. The trial moved each of them down by
24 nm to the next M4 track, and the router found access to every pin.

Three ways of hanging the register files were tried. Taps up to the net of
the tree's root buffer gave the lead but put the long wires to the far files
on that net. Its edge took 112 ps, and ``clk_core`` reached 348 ps at SS at
global route (377 ps with the late derate). A separate branch from the
controller's output kept the tree's root clean, but without repeaters its
long wires made the south files lag their registers by up to 25 ps at FF,
and hold repair added 2,195 cells at the tree. The trial's last setting taps no higher
than one level below the root, on the clock path of the driving register
nearest the file. Taps on the earliest driver's path had run to the far
half of the die for three files.

.. code-block:: text

   clock     corner registers     least      mean      most    skew
   clk_core  slow      18226     267.8     278.5     306.9    39.0
   clk_smp   slow      12764     307.4     321.2     335.5    28.1

Global routing ended with 2 gcell edges on M6 two tracks over the adjusted
capacity, after six extra rounds had cleared 2,771 overflowing edges. The
tightest area, beside the south register files of lanes 1 and 2, was 94%
full.

.. list-table:: Final settings, functional mode (ps; insertion and skew at SS, mid of early and late arrival)
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Global route
   * - Setup WNS at SS, ``clk_core`` / ``clk_smp``
     - +29.5 / +202.0
     - +28.5 / +185.7
     - +47.9 / +190.9
   * - Hold WNS at FF, ``clk_core`` / ``clk_smp``
     - -4.6 / -5.8
     - +5.0 / +5.2
     - +6.2 / +7.5
   * - Insertion, mean and largest, ``clk_core``
     - 
     - 277 / 303
     - 279 / 307
   * - Insertion, mean and largest, ``clk_smp``
     - 
     - 308 / 319
     - 321 / 336
   * - Skew, ``clk_core`` / ``clk_smp``
     - 
     - 35.5 / 21.3
     - 39.0 / 28.1
   * - Hold cells
     - 
     - 720
     - 1,454
   * - Instances, taps left out
     - 116,715
     - 120,151
     - 120,885

.. list-table:: Ways of hanging the register files (``clk_core`` at SS, lead at FF)
   :header-rows: 1

   * - Register files hung on
     - Stage
     - Insertion, mean / largest
     - Files leading by under 35 ps
     - Hold cells
     - Instances
   * - Any net, RVT tree, controllers where placed
     - tree
     - 460 / 467
     - not measured
     - 1,496
     - 120,255
   * - Up to the root buffer's net
     - global route
     - 338 / 348
     - 2 of 16 (least 31.8)
     - 1,581
     - 118,935
   * - A branch of their own from the controller
     - tree
     - 270 / 274
     - 12 of 16 (least -24.6)
     - 2,195
     - 120,626
   * - Up to one level below the root (last setting)
     - global route
     - 279 / 307
     - 10 of 16 (least 1.7)
     - 1,454
     - 120,885

The lead is the earliest driving register's clock less the file's, at mid
arrival. With the last setting the three south files of lane 3 lead by 2
to 5 ps at FF, and the 32x46 files by 41 to 90 ps. Hold into the files was
nevertheless met at global route. The worst of lane 3's sum file had 25 ps
of slack at FF, because its data arrive over long wires, and only 6 of the
1,454 hold cells stand in front of a register file's input.

What failed or went unchecked:

- ``clk_smp`` reaches 336 ps at SS at mid arrival and 363 ps with the late
  derate, against 350 ps. Which of the two sign-off counts was not checked.
- The floorplan check fails, since the 32x46 files now end 24 nm below the
  north core edge. No row fits in the gap.
- The clock controllers are moved at the start of the tree step, after
  placement and scan stitching, not placed at their pins in the floorplan.
- 440 scan flops are SLVT, already after placement, though the flow means to
  keep SLVT off flops.
- The register files' clock pins load 50 fF each file. Their slew was not
  checked against sign-off's 60 ps limit at the typical corner.
- The register files have a typical view only, so their leads and hold
  slacks are estimates.
- No detailed routing, extraction or sign-off run was made on this layout.
