r04: the floorplan check, on the stand-in and on spoiled copies
================================================================

``make floorplan-check`` runs ``flow/check_floorplan.py`` on both placed DEFs, then on copies with one planted fault
of each kind, and passes only if the real layouts pass and every planted fault is found. On the stand-in netlists
with every port buffered (commit a305e34):

::

   FAIL fennel_scu utilization_placed: 66.7% as placed over a region of 1.376 mm2
   SKIP fennel_scu chains: not judged: the chains are not stitched yet, every scan input of the 2431 flops
        loops to its own Q until stitching after global placement
   46 passed, 1 failed, 2 skipped

The stand-in top has 2,195 ports and few cells, so the port buffers and the repair of its unregistered paths grew
its cell area by 51% in timing-driven global placement alone, far beyond the 20% that the plan allows. The
partition stayed at 58%. The figure will be read again on the real netlists. The scan chains are reported as
skipped, with the reason, until they are stitched.

On the spoiled copies each planted fault failed its check, as it should:

::

   FAIL fennel_dma (spoiled) macro/g_stage\[0\].u_macro: RM_IHPSG13_2P_256x32_c2_bm_bist E FIXED at (379.20, 442.26)
   FAIL fennel_dma (spoiled) channels: g_stage\[0\].u_macro overlaps g_stage\[1\].u_macro; 4.03 um between ...
   FAIL fennel_dma (spoiled) halos: _059261_ in the halo of g_stage\[0\].u_macro; ...
   FAIL fennel_dma (spoiled) pin_sides: dma0_araddr[0] on the west edge, not east
   FAIL fennel_dma (spoiled) scan_flops: 1 flops without scan
   spoiled copies: 11 checks failed as they should, 0 planted faults missed

Not yet checked: the chain count and balance (no chains yet), and the TopMetal2 spacing rule on routed layouts,
since the check reads the grid only.
