run,commit,level,netlist,stage reached,WNS (ns),TNS (ns),hold,overflow,DRC count,area (um2),notes
r01,793aa30,fennel_dma,stand-in,placed,-5.43,-727.28,not run,not run,not run,2388046,first pass of every stage; the stand-in's boundary logic is combinational and misses by design
r01,793aa30,fennel_scu,stand-in,placed,-1.45,-72.58,not run,not run,not run,5092910,area counts the partition as a macro
r02,e8d1f26,fennel_dma,stand-in,placed,-4.88,-745.41,not run,not run,not run,2389275,TopMetal1 every 25 um; worst static drop 1.9 mV (VDD_SW) and 2.2 mV (VSS) at 171 mW
r03,e8d1f26,fennel_scu,stand-in,placed,-1.59,-65.51,not run,not run,not run,5094835,TopMetal2 of all three supplies across the die; worst drop 3.0 mV (VDD) and 5.5 mV (VSS)
r04,a305e34,fennel_dma,stand-in,placed,-5.03,-712.45,not run,not run,not run,2403645,every port buffered
r04,a305e34,fennel_scu,stand-in,placed,-2.20,-50.81,not run,not run,not run,5099425,every port buffered; floorplan check fails on 66.7% placed utilization
r05,59361c6,fennel_dma,RTL of the working tree,placed,-2.46,-3669.68,not run,not run,not run,4215374,"188,811 cells and 26,515 flops; read registers behind an enable not found (6 of 512 fixed); macro_out -0.45"
r05,59361c6,fennel_scu,RTL of the working tree,placed,-7.02,-295.65,not run,not run,not run,8742557,top logic spread along a 3.7 mm north band and the east strip
r06,9e130b2 with f9bd13f,fennel_dma,RTL of the working tree,placed,-3.00,-4176.09,not run,not run,not run,4198745,512 read registers at their pins; macro_out +0.29
r06,9e130b2 with f9bd13f,fennel_scu,RTL of the working tree,placed,-1.96,-633.17,not run,not run,not run,8670010,north band 8 rows; east strip 84 sites; density 0.80; macro_out +0.74
r07,86e147c with f9bd13f,fennel_dma,RTL of the working tree,placed,-3.17,-4352.01,not run,not run,not run,4213271,static drop 2.6 mV (VDD_SW) and 5.6 mV (VSS) at 321 mW
r07,86e147c with f9bd13f,fennel_scu,RTL of the working tree,placed,-3.42,-94.54,not run,not run,not run,8669967,north band 12 rows; drop 3.6 mV (VDD) 6.4 mV (VSS) 7.6 mV (VDD_SW)
r08,d3446f6,fennel_dma,RTL at d0a974d,placed,-2.51,-2334.23,not run,not run,not run,4052782,"170,556 cells, 27,144 flops; worst path rst_n to dma0_wready (in2out); register paths -1.98"
r08,d3446f6,fennel_scu,RTL at d0a974d,placed,-2.00,-222.74,not run,not run,not run,8453206,worst path the clamp enable to mem_awsize; register paths -0.58; placed utilization 64.5%
r09,ffc665e with the power controller's region,fennel_scu,RTL at d0a974d,placed,-1.90,-58.98,not run,not run,not run,,power controller held to the north-east; worst input path -0.74; register paths between tag channels -1.90
r10,6f7049a,fennel_scu,RTL at d0a974d,placed,-1.24,-72.24,not run,not run,not run,8455761,tag column at the west edge; all paths under -0.54 ns start at the clamp enable
r11,85fac10,fennel_dma,RTL at d0a974d,placed,-2.23,-2396.86,not run,not run,not run,4064131,clock reset and idle pins in the east third of the north edge; rst_n to the readies still -2.23
r11,85fac10,fennel_scu,RTL at d0a974d,placed,-0.46,-1.10,not run,not run,not run,8456254,every register path meets; dma0_rready into the partition -0.46; clamp enable to mem_wdata -0.10
r12,40e08ee,fennel_dma,RTL of the working tree (173843 cells),global route,-4.09,-8519.24,-1.67,0,not run,4360323,"tree 2.19 to 2.37 ns, 175 ps; hold repaired to +0.02 before routing; 0.65/0.5/0.15 overflowed, 0.4/0.3/0.15 routed; -6.73 on the first global route"
r13,36735c2,fennel_dma,RTL of the working tree (155269 cells),global route,-8.49,-12294.06,-2.71,0,not run,4192650,"-0.33 after the tree; gated trees of the ordering table 3 to 5 ns late on the global routes; detailed route refused at -8.49"
r14,36735c2 with a 240 um channel,fennel_dma,as r13,global route,-3.64,-5405.98,-0.56,0,not run,4206685,"skew 2.27 ns; half of the table's flops under the lower macro pairs"
r15,676488b,fennel_dma,as r13,GDS,not read,not read,not read,0,0,4231555,"edge bands of 150 um and a 240 um channel; -0.97 at global route, routed with the gate at -1.0; the routed timing was read without wires (r18), figures withdrawn"
r16,954cdb9 with a routed-repair hook,fennel_dma,as r13,detailed route,-10.41,-58577.68,+0.01,0,0,4318263,"routed repair on the kit's magic-derived extraction rules, which read 15 ns slow (r18); hook taken out, route of r15 kept"
r17,cd55c76,fennel_scu,RTL of the working tree (as r13),GDS,not read,not read,not read,0,0,8153431,"routed timing read without wires (r18); -0.19 at global route; crosstalk buffering off at the top; 573 antenna diodes at the partition's edge; region sized for 40%, 54.8% placed; hand-off views of both levels written"
r18,c247dcc with the region at 20%,fennel_dma,RTL of the working tree (as r13),GDS,-1.63,-2144.84,+0.07 slow,0,0,4212469,"read afterwards with the platform's extraction rules; -1.86 at global route, routed with the gate at -2.0; 8.5 min detailed route"
r18,c247dcc with the region at 20%,fennel_scu,as r13,GDS,not read,not read,not read,0,0,8154683,"placed 59.0% of a 1.787 mm2 region; -0.58 at global route; 3.4 min detailed route"
r19,43eda88 with the platform's extraction rules,fennel_dma,RTL of the working tree (as r13),GDS,-1.63,-2142.72,+0.01 fast / +0.07 slow,0,0,4212469,"typ +0.03, fast +0.51; sign-off reads -2.29 setup, -0.037 hold (fast), 16 slew and 8 load misses; routed with the gate at -2.0; hand-off views written"
r19,43eda88 with the platform's extraction rules,fennel_scu,as r13,GDS,-0.71,-11.38,+0.07 fast / +0.18 slow,0,0,8169296,"59.0% placed; worst paths from the clamp enable; tree 1.28 to 3.75 ns; hand-off views written"
r20,1ccfe46,fennel_dma,RTL at 1ccfe46 (144466 cells),GDS,-1.17,-120.75,+0.11 slow,"2614 edges over adjusted capacity, all with free tracks",0,4301957,"+0.07 placed after repair, +0.10 at global route; routed paths are long unbuffered wires (dma_idle 4.34 ns of wire); 58.0% placed; flat func slow -1.173"
r20,1ccfe46,fennel_scu,RTL at 1ccfe46 (20745 cells),GDS,-0.73,-4.95,+0.07 slow,"tightest window 154%, 0.7% of the die over 100%",0,8369177,"-1.06 placed (tag read word to lk_rsp_kind); worst routed path scan_in[2] to a scan input in func; 58.9% placed; flat shift hold -0.227"
r21a,301b104,fennel_scu,RTL at 1ccfe46 with hresetn on hclk,global route,-3.36,,,,,,"clean CI build at 8 threads; hresetn into the clk_sys link synchronizer under the crossing bound; route stopped by its gate"
r21b,244f533 with the stitch fix,fennel_scu,as r21a with a false path,GDS,+0.09,0.00,+0.22 slow,,0,,"placed +0.57; early check fails the unbounded crossing; all 16 chains shift"
r21c,fd9a391,both,RTL at 1ccfe46,GDS,-1.17 / -0.73,-120.75 / -4.95,+0.11 / +0.07 slow,as r20,0,as r20,"clean CI build at 8 threads, the same as r20 at both levels; early and scan checks pass"
r22a,working tree of 7c06d2e with buffers on the clamp-driven outputs,fennel_scu,RTL at b5f96b9,global route,-1.41,,,"second global route over capacity at the partition's east edge (322% to 397%)",,,"600 output buffers at the ports or beside the clamps; hold margins 0.1/0.05/0 and Metal2/Metal3 at 30%/20% free all overflowed; left out"
r22b,7c06d2e,fennel_scu,RTL at b5f96b9,GDS,+0.25,0.00,+0.03 (both corners),as r22,0,8355096,"extraction-rule estimates and routed repair at the top; sign-off read -0.21 setup, -0.058 hold fast, 79 slew misses; left out"
r22,c8d9a2f,fennel_dma,RTL at b5f96b9 (144466 cells),GDS,+0.02,0.00,+0.08 (both corners),"2481 edges over adjusted capacity, all with free tracks",0,4272103,"placed +0.17; -0.10 at global route; -0.15 routed before the routed repair; sign-off setup -0.650 (flow's extraction +0.02); RTL freeze"
r22,c8d9a2f,fennel_scu,RTL at b5f96b9 (20745 cells),GDS,+0.24,0.00,+0.08 (both corners),"5644 edges over adjusted capacity, all with free tracks",0,8359463,"placed +0.74; sign-off setup +0.032, hold +0.040 in every mode; 4 slew and 1 load misses; 595 outputs without a port buffer; RTL freeze"
r23,6d3c56b to 04e9320,fennel_dma,RTL at b5f96b9 (144693 cells),GDS after routed ECO,+0.01 (sign-off corners),0.00,+0.09 (both corners),"as r22, all edges with free tracks",0,4335719,"placed +0.08; -0.00 at global route; +0.14 routed (nominal); ECO -0.17 to +0.01 with 306 resized and 2511 hold buffers in three rounds; sign-off setup +0.005, hold +0.086 (first ECO round); LEF via resistance and corner capacitance in every extraction"
r23,6d3c56b to 04e9320,fennel_scu,RTL at b5f96b9 (20745 cells),GDS after routed ECO,+0.05 (sign-off corners),0.00,+0.08 (both corners),"6955 edges over adjusted capacity, all with free tracks",0,8370391,"placed +0.70; -0.35 at global route; -0.25 routed; ECO -0.31 to +0.05; sign-off setup +0.123, hold +0.072, every slew and load met; 595 outputs without a port buffer"
r24,770ed15,fennel_scu,RTL at b5f96b9 (20745 cells),GDS after routed ECO,+0.08 (sign-off corners),0.00,+0.07 (both corners),"7150 edges over adjusted capacity, all with free tracks",0,8376743,"partition of r23; port buffers on the 595 clamp-driven outputs; placed +0.55; -0.12 at global route; -0.78 routed; ECO -0.84 to +0.08; sign-off setup +0.144, hold +0.066, electrical passes; flat func slow -0.133 on clamp-enable paths to east outputs"
r25a,c7a92cf,fennel_dma,RTL at b5f96b9 (144693 cells),GDS after routed ECO on r23's routes,+0.04 (sign-off's extraction),0.00,+0.09 (both corners),"as r23, all edges with free tracks",0,,"ECO extracting as sign-off does: -0.22 to +0.03, +0.04, +0.04 in three rounds (2562, 213, 17 cells); on r23's final layout the flow reads -0.05 where sign-off read -0.049"
r25a,c7a92cf,fennel_scu,RTL at b5f96b9 (20745 cells),failed at global route,-0.76 at global route before repair,-9.49,,"second global route congested: up to 216% near (3628.8, 460.8) um, 346 edges short of free tracks",,,"730 cells in the east strip's south corner, 196 of them hold cells (r24: 654 and 112)"
r25b,3b16a2d,fennel_dma,RTL at b5f96b9 (144693 cells),GDS after routed ECO,-0.03 (sign-off's extraction),-0.08,+0.08 (both corners),,0,,"every boundary port padded for hold (-0.3 in, +0.3 out); ECO stalled at cl_data[126], u_order/job_copy and job_entry[0]"
r25c,f2b1ea6,fennel_dma,RTL at b5f96b9 (144693 cells),GDS after routed ECO,-0.14 (sign-off's extraction),-3.79,+0.07 (both corners),,0,,"east ports only, outputs +0.3 by mistake (eases hold); cl_data[109] register 1.2 mm from its pin; whole sign-off run of r25 made on this layout"
r25c,f2b1ea6,fennel_scu,RTL at b5f96b9 (20745 cells),detailed route (stopped),,,,"second global route passed, tightest 176% at the east edge",,,top on r25c's partition; stopped for r25d
r25d,132b378,fennel_dma,RTL at b5f96b9 (144693 cells),global route,-0.53 at global route,,,,,,"east outputs padded too (-0.3): mem_wdata[80] 2.1 ns of buffers and delay cells over 1.5 mm; stopped by the router's gate of -0.5"
r25e,37e8403,fennel_dma,RTL at b5f96b9 (144693 cells),GDS after routed ECO,+0.0036 (sign-off's extraction),0.00,+0.091 (both corners),all edges with free tracks,0,4339312,"placed +0.09; -0.34 at global route; +0.11 routed (router's extraction); ECO -0.23 to +0.0036 in five rounds, best kept; sign-off setup +0.0044, hold +0.091, electrical passes"
r25e,37e8403,fennel_scu,RTL at b5f96b9 (20745 cells),GDS after routed ECO,+0.055 (sign-off's extraction),0.00,+0.089 (both corners),"5222 edges over adjusted capacity, all with free tracks",0,8360661,"placed +0.60; -0.05 at global route; -0.17 routed; ECO -0.36 to +0.055 in two rounds; sign-off setup +0.081, hold +0.043, electrical, sdc and constrained pass"
r26,64cd382,fennel_dma,RTL at f346ef6 (145968 cells),synthesized,-1.35 (synthesis estimate),-1417.06,not run,not run,not run,3396931,"30,582 flops, 540 more for MERGE_LINES 22; area is synthesized cells and macros; bench 500 lines per kilocycle at ORDER_ENTRIES 112 (490 before); worst paths from the burst splitters as before"
r26,64cd382,fennel_scu,RTL at f346ef6 (20703 cells),synthesized,+0.49 (synthesis estimate),0.00,not run,not run,not run,997559,"5,241 flops; close rule in scu_snoop; area is synthesized cells and macros, the partition a black box; bench 500 lines per kilocycle"
r27,618c7e6,fennel_dma,RTL at 3c460cc (147626 cells),GDS after routed ECO,+0.0107 (sign-off's extraction),0.00,+0.094 (both corners),"1,670 edges over adjusted capacity, all with free tracks",0,4383532,"frozen outline, planned 63.7%, placed 59%, final 62%; placed +0.08; -0.04 after the global route's repair; +0.08 routed; ECO -0.54 to +0.0107 in five rounds; 14 chains of 2,239 to 2,240"
r27a,618c7e6,fennel_scu,RTL at 3c460cc (19036 cells),GDS after routed ECO,+0.036 (sign-off's extraction),0.00,+0.092 (both corners),"3,646 edges over adjusted capacity, tightest 170% in the east strip",0,8298400,"placed +0.57; -0.25 after the global route's repair; -0.31 routed; ECO -0.40 to +0.036; sign-off setup +0.159, hold +0.092, electrical passes; sign-off antenna fails on 7 west partition inputs (diodes at the north edge)"
r27b,dacd8de,fennel_scu,RTL at 3c460cc (19036 cells),GDS after routed ECO,+0.050 (sign-off's extraction),0.00,+0.080 (both corners),"1,829 edges over adjusted capacity, tightest 142% at the west edge",0,8291514,"diodes beside the partition's pins on their own edge; -0.30 after the global route's repair; -0.25 routed; ECO -0.32 to +0.050 in two rounds; sign-off antenna passes"
r28,fb0e8e1 (branch),fennel_dma,RTL at 3c460cc (147626 cells),GDS after routed ECO,+0.0020 (sign-off's extraction),0.00,+0.060 (both corners),,0,,"outline sized from r27's measured growth: block 2989.44 x 2396.52 um in a die of 3685.44 x 2457.00 um; placed -0.05; -0.13 after the global route's repair; ECO -0.35 to +0.0020"
r28,fb0e8e1 (branch),fennel_scu,RTL at 3c460cc (19036 cells),failed at global route,-1.19 at the first global route (placed +0.45),,,"up to 447% near (3600.0, 1540.8) um, 1.8% of the die above 100%",,,"built with the old diode placement; 1,005 nets to cross y = 1915 um over 738 tracks"
r28b,c4c4f98 (branch),fennel_scu,RTL at 3c460cc (19036 cells),failed at global route,-0.45 at the first global route,,,"up to 469% near (3600.0, 1526.4) um, 1.5% of the die above 100%",,,"r28 rebuilt with the diodes beside their pins: the overflow over the partition's east edge stays; cause not found"
r29,b91b646,fennel_dma,RTL at 6e8a193 (149659 cells),GDS after routed ECO,+0.0311 (sign-off's extraction),0.00,+0.088 (both corners),"915 edges over adjusted capacity, none short of tracks",0,4442001,"event hold; u_order cells padded a site on their left (2,889 edges, 61 short, -2.28 ns at global route without); placed +0.11; -0.05 after the global route's repair; +0.10 routed; ECO -0.29 to +0.0311 in five rounds; built again from scratch at 4 threads with the same final DEF"
r29,feaefc4,fennel_scu,RTL at 6e8a193 (19075 cells),GDS after routed ECO,+0.0298 (sign-off's extraction),0.00,+0.096 (both corners),"1,856 edges over adjusted capacity, 171 short of tracks",0,8296057,"TopMetal2 straps of 23 um; placed +0.47; -0.15 after the global route's repair; -0.36 routed; ECO -0.41 to +0.0298 in one round; sign-off slack +0.088, hold +0.050 (--only); built again from scratch with the same final DEF"
r30a,be1de6c with an uncommitted grid script,fennel_dma,RTL at 6e8a193 (149659 cells),GDS after routed ECO,-0.0387 (flow's own extraction),-0.0593,+0.093 (both corners),"765 edges over adjusted capacity, none short of tracks",0,4402134,"TopMetal1 straps of 4.4 um drawn by pdngen with stacks capped at five columns, so four TopVia1 cuts and 3.1 um Metal5 pads; placed +0.12; -0.08 after the global route's repair; +0.08 routed; ECO -0.25 to -0.0387, kept round 4 of 5 on u_order/sel_entry; abandoned"
r30,11e19df,fennel_dma,RTL at 6e8a193 (149659 cells),GDS after routed ECO,+0.0506 (flow's own extraction),0.00,+0.090 (both corners),"766 edges over adjusted capacity, none short of tracks",0,4414394,"TopMetal1 straps widened to 4.4 um after pdngen, stacks as for 2.2 um; placed +0.10; -0.19 after the global route's repair; +0.12 routed; ECO -0.25 to +0.0506, kept round 3; the same final DEF at 4 and 8 threads; sign-off setup +0.0495, hold +0.0202"
r30,11e19df,fennel_scu,RTL at 6e8a193 (19075 cells),GDS after routed ECO,+0.0523 (flow's own extraction),0.00,+0.091 (both corners),"2,007 edges over adjusted capacity, none short of tracks",0,8294515,"on r30's partition views; placed +0.53; -0.18 after the global route's repair; 0.00 routed; ECO to +0.0523 in one round; the same result at 4 and 8 threads"
r31a,42dbae3,fennel_scu,RTL at 6e8a193 (19075 cells),GDS after routed ECO,+0.1536 (flow's own extraction),0.00,+0.0435 (both corners),"1,917 edges over adjusted capacity, none short of tracks",0,8294225,"on r30's partition; two buffers ahead of the partition's clock pin (gap at the tree +0.294 to -0.007 ns); -0.30 after the global route's repair; +0.19 routed; ECO to +0.1536 in one round; flat: func slow +0.051, hold -0.109 on 99 outputs at the fast corner; abandoned"
r31b,c315c6a,fennel_scu,RTL at 6e8a193 (19075 cells),GDS after routed ECO,+0.0882 (flow's own extraction),0.00,+0.0795 (both corners),"2,165 edges over adjusted capacity, none short of tracks",0,8308970,"as r31a, with the outputs' hold counted from the partition's registers from the tree on; -0.11 after the global route's repair; 0.00 routed; ECO in func, 609 cells; flat: func slow +0.007, shift hold -0.012 on irq and ahb_hrdata[29]; abandoned"
r31,42dbae3,fennel_dma,RTL at 6e8a193 (149659 cells),GDS after routed ECO,+0.0506 (flow's own extraction),0.00,+0.090 (both corners),"766 edges over adjusted capacity, none short of tracks",0,4414394,"r30's layout, not laid out again; sign-off run again: setup +0.0495, hold +0.0202"
r31,4c6e406,fennel_scu,RTL at 6e8a193 (19075 cells),GDS after routed ECO,+0.0874 (flow's own extraction),0.00,+0.0806 (both corners),"2,165 edges over adjusted capacity, none short of tracks",0,8310850,"r31b's route; routed ECO in shift (612 cells) and then in func (137); flat timing passes all 12 figures (func slow +0.007); sign-off setup +0.144, hold +0.081"
r32a,c8e7f40,fennel_scu,RTL at 6e8a193 (19075 cells),GDS after routed ECO (global route gate lifted to -1.0 ns),-0.5319 (flow's own extraction),-17.07,+0.0857 (both corners),"2,841 edges over adjusted capacity at global route, none short of tracks",0,8313980,"pair gap 2 um, density 0.80, on r32's partition; placed +0.36; -0.749 at global route from u_tag/read_word[6][1] (core 0's event unit fills the middle tag channel, gated clock and data nets detour); ECO kept round 2"
r32b,2a6b464,fennel_scu,RTL at 6e8a193 (19075 cells),GDS after routed ECO,+0.0406 (flow's own extraction),0.00,+0.0453 (both corners),"1,280 edges over adjusted capacity, none short of tracks",0,,"density 0.70; placed +0.71; +0.116 at global route; shift hold +0.0013; the rule-deck check finds 7 M1.e markers at the pin edges of tag macros 3 and 5; area not kept"
r32,c8e7f40,fennel_dma,RTL at 6e8a193 (149659 cells),GDS after routed ECO,+0.0173 (flow's own extraction),0.00,+0.0882 (both corners),"768 edges over adjusted capacity, none short of tracks",0,4429879,"pair gap 2 um; placed +0.10; -0.153 at global route; ECO kept round 3; sign-off setup +0.0178, hold +0.0882; rule decks round the macros: 0 markers in 15 windows; the same final DEF from an empty build folder in a clean clone"
r32,53a8675,fennel_scu,RTL at 6e8a193 (19075 cells),GDS after routed ECO,+0.0545 (flow's own extraction),0.00,+0.0401 (both corners),"1,173 edges over adjusted capacity, none short of tracks",0,8313700,"density 0.70, Metal1 blocked over the tag halos; one buffer ahead of the partition's clock pin; placed +0.56; -0.207 at global route; ECO in shift (331 cells, hold +0.0404) then func (188 cells); sign-off setup +0.251, hold +0.091; flat timing passes (func slow +0.017); rule decks: 0 markers in 34 windows; the same final DEF in a clean clone at 8 threads"
