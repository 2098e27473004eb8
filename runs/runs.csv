run,commit,level,netlist,stage reached,WNS (ns),TNS (ns),hold,overflow,DRC count,area (um2),notes
r01,793aa30,fennel_dma,stand-in,placed,-5.43,-727.28,not run,not run,not run,2388046,first pass of every stage; the stand-in's boundary logic is combinational and misses by design
r01,793aa30,fennel_scu,stand-in,placed,-1.45,-72.58,not run,not run,not run,5092910,area counts the partition as a macro
r02,e8d1f26,fennel_dma,stand-in,placed,-4.88,-745.41,not run,not run,not run,2389275,TopMetal1 every 25 um; worst static drop 1.9 mV (VDD_SW) and 2.2 mV (VSS) at 171 mW
r03,e8d1f26,fennel_scu,stand-in,placed,-1.59,-65.51,not run,not run,not run,5094835,TopMetal2 of all three supplies across the die; worst drop 3.0 mV (VDD) and 5.5 mV (VSS)
r04,a305e34,fennel_dma,stand-in,placed,-5.03,-712.45,not run,not run,not run,2403645,every port buffered
r04,a305e34,fennel_scu,stand-in,placed,-2.20,-50.81,not run,not run,not run,5099425,every port buffered; floorplan check fails on 66.7% placed utilization
