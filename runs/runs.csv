run,date,commit,level,stage,margin_paths,margin_ns,wns_ns,tns_ns,hold_margin_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
engine-gr-1,2026-12-20,6e5285b,stripe_engine,global_route,,,0.803,0.000,,0.100,85,,647949.5,Metal3 held back 0.50; congestion at the level-0 pin channel mouth
engine-gr-2,2026-12-20,6e5285b,stripe_engine,global_route,,,0.920,0.000,,0.100,1368,,647690.0,region adjustment over the pin channel; worse on every layer and dropped
engine-route-1,2026-12-20,6e5285b,stripe_engine,detail_route,,,0.628,0.000,,0.011,3,0,648288.7,Metal3 at 0.35; hold at unbuffered input ports
top-place-1,2026-12-20,7ec4c76,portolan_tmo,global_place,,,-0.505,-5.167,,,,,1070085.9,first top placement; west-column carry ends crowded by the centre channel and E3 scan_out unbuffered
top-place-2,2026-12-20,7ec4c76,portolan_tmo,detail_place,,,-0.382,-7.270,,,,,1078201.8,west column mirrored; legalization pushed tie cells and buffers out of the channel regions
top-place-3,2026-12-20,7ec4c76,portolan_tmo,detail_place,,,-0.107,-0.762,,,,,1090830.0,regions released before legalization; queue region; chains out and back; engine views of 18:10
top-route-1,2026-12-20,7ec4c76,portolan_tmo,final,,,0.076,0.000,,0.040,3207,0,1110608.8,routed engine views; all overflow with free tracks; out-and-back chains from a patched stitch copy
engine-full-1,2026-12-20,7ec4c76,stripe_engine,final,,,0.333,0.000,,0.071,4,0,648880.2,port buffers at the clock tree; rebuilt after the machine stop; tree had uncommitted flow edits
engine-full-2,2026-12-20,3264f36,stripe_engine,final,,,0.608,0.000,,0.079,11,0,651698.0,port buffers at the stitch and chains ending by scan_out; sign-off setup 0.565 hold 0.097 and FAIL on gatesim mutants record; tree had uncommitted work
top-place-4,2026-12-20,7ec4c76,portolan_tmo,detail_place,,,0.238,0.000,,,,,1087966.9,shared scripts with the out-and-back stitch; engine placed views of 19:04; fabric_clk +0.709
engine-full-3,2026-12-20,5ba21cd,stripe_engine,final,,,0.835,0.000,,0.071,1,0,646962.4,out-and-back scan chains; sign-off setup 0.837 hold 0.084 and FAIL on electrical (one SRAM output 64.07 fF of 64) gatesim mutants; tree had uncommitted work
top-route-2,2026-12-20,7ec4c76,portolan_tmo,final,,,0.317,0.000,,0.107,5438,0,1170578.3,divider one bit a stage; engines against the north edge (spine 193 um); engine routed views of 19:04; all overflow with free tracks
engine-full-4,2026-12-20,46e1410,stripe_engine,final,,,0.801,0.000,,0.073,6,0,646808.2,15% slew and load margin at global route; partial sign-off with record setup 0.776 hold 0.076 all 12 checks pass; tree had uncommitted work
engine-full-5,2026-12-20,6a5b101,stripe_engine,final,,,0.740,0.000,,0.088,150,0,656400.9,clean clone; port buffers kept through repair; slew and load repaired again after hold with 25% in hand; full sign-off
top-full-1,2026-12-20,6a5b101,portolan_tmo,final,,,0.042,0.000,,0.078,4767,0,1181869.3,clean clone on engine-full-5 views; placed core +0.193 fabric +0.790; first full sign-off of the top
engine-rc-1,2026-12-21,55596c7,stripe_engine,final,,,0.763,0.000,,0.097,7,0,650701.9,trial with layer RC fitted to extraction (not committed); GR overflow 7; RC check fails only on Metal1 C (0.846)
top-rc-1,2026-12-21,55596c7,portolan_tmo,final,,,0.331,0.000,,0.068,5056,0,1191378.6,trial on engine-rc-1 views with layer RC fitted to extraction (not committed); all 208 endpoints within 4%; RC check fails on Metal1 and TopMetal1 C
top-rc-2,2026-12-21,55596c7,portolan_tmo,final,,,0.414,0.000,,0.069,5046,0,1194568.3,trial on engine-rc-1 views with the top's own fitted layer RC (not committed); all 209 endpoints within 4%; RC check fails on Metal5 C (1.193) and TopMetal1 R (unfit)
engine-rc-2,2026-12-21,41b5059,stripe_engine,final,,,0.934,0.000,,0.095,3,0,647466.8,committed layer RC (mean of two fits); RC check fails only on Metal1 C (0.847); 217 of 217 endpoints within 4%
top-rc-3,2026-12-21,41b5059,portolan_tmo,final,,,0.399,0.000,,0.091,4878,0,1204103.0,"committed layer RC (mean of three fits) on engine-rc-2; RC check passes, 214 of 214 endpoints within 4%"
engine-full-8,2026-12-21,d37d17e,stripe_engine,synthesis,estimate,-0.900,0.106,,,,,,,
engine-full-8,2026-12-21,d37d17e,stripe_engine,floorplan,registers,-0.900,1.219,0.000,,,,,505270.5,tns_ns corrected from -8691.627 (every endpoint) to the register paths that wns_ns and the margin judge
engine-full-8,2026-12-21,d37d17e,stripe_engine,pdn,registers,-0.900,1.219,0.000,,,,,505270.5,tns_ns corrected from -8691.627 (every endpoint) to the register paths that wns_ns and the margin judge
engine-full-8,2026-12-21,d37d17e,stripe_engine,scan,registers,-0.900,1.064,0.000,,,,,586885.8,tns_ns corrected from -198027.797 (every endpoint) to the register paths that wns_ns and the margin judge
engine-full-8,2026-12-21,d37d17e,stripe_engine,global_place,all,-0.430,0.979,0.000,,,,,619717.4,
engine-full-8,2026-12-21,d37d17e,stripe_engine,scan_stitch,all,-0.430,0.775,0.000,,,,,621700.5,
engine-full-8,2026-12-21,d37d17e,stripe_engine,detail_place,all,-0.430,0.883,0.000,,,,,621484.6,
engine-full-8,2026-12-21,d37d17e,stripe_engine,cts,all,0.000,0.783,0.000,0.000,0.100,,,644894.0,
engine-full-8,2026-12-21,d37d17e,stripe_engine,global_route,all,-0.100,0.661,0.000,0.000,0.100,3,,646171.3,
engine-full-8,2026-12-21,d37d17e,stripe_engine,detail_route,all,0.000,0.748,0.000,0.000,0.066,,0,646171.3,
engine-full-8,2026-12-21,d37d17e,stripe_engine,final,all,0.000,0.748,0.000,0.000,0.066,,,646171.3,"clone of the commit with each level's fitted layer RC; RC check: every layer within 6%, 219 of 220 endpoints within 4%; full sign-off"
top-full-6,2026-12-21,d37d17e,portolan_tmo,synthesis,estimate,-0.900,0.052,,,,,,,
top-full-6,2026-12-21,d37d17e,portolan_tmo,floorplan,registers,-0.900,0.589,0.000,,,,,871637.8,
top-full-6,2026-12-21,d37d17e,portolan_tmo,pdn,registers,-0.900,0.589,0.000,,,,,871637.8,
top-full-6,2026-12-21,d37d17e,portolan_tmo,scan,registers,-0.900,0.574,0.000,,,,,1024706.0,tns_ns corrected from -544326.254 (every endpoint) to the register paths that wns_ns and the margin judge
top-full-6,2026-12-21,d37d17e,portolan_tmo,guides,registers,-0.900,0.574,0.000,,,,,1036430.6,tns_ns corrected from -544326.254 (every endpoint) to the register paths that wns_ns and the margin judge
top-full-6,2026-12-21,d37d17e,portolan_tmo,global_place,all,-0.430,0.378,0.000,,,,,1179652.1,
top-full-6,2026-12-21,d37d17e,portolan_tmo,scan_stitch,all,-0.430,0.380,0.000,,,,,1180824.2,
top-full-6,2026-12-21,d37d17e,portolan_tmo,release,all,-0.430,0.380,0.000,,,,,1180824.2,
top-full-6,2026-12-21,d37d17e,portolan_tmo,detail_place,all,-0.430,0.407,0.000,,,,,1176623.9,
top-full-6,2026-12-21,d37d17e,portolan_tmo,cts,all,0.000,0.276,0.000,0.000,0.100,,,1182905.3,
top-full-6,2026-12-21,d37d17e,portolan_tmo,global_route,all,-0.100,0.178,0.000,0.000,0.101,5270,,1203226.6,
top-full-6,2026-12-21,d37d17e,portolan_tmo,detail_route,all,0.000,0.332,0.000,0.000,0.076,,0,1203226.6,
top-full-6,2026-12-21,d37d17e,portolan_tmo,final,all,0.000,0.332,0.000,0.000,0.076,,,1203226.6,on engine-full-8 views with the top's fitted layer RC; placed core +0.407 fabric +1.523; RC check passes; full sign-off
route-congestion-1,2026-12-21,f5f90dd,stripe_engine,detail_route,all,0.000,0.758,0.000,0.000,0.088,1,0,646799.1,cell-free corridor east of the SRAM column; XOR net no longer detoured; engine half of the RC fit check passes 208 of 208; overflow is that of global route
route-congestion-1,2026-12-21,6de8c02,portolan_tmo,detail_route,all,0.000,0.403,0.000,0.000,0.035,2,0,1191044.7,queue logic joins the queue region; on the route-congestion-1 engine views; global route setup +0.327; overflow is that of global route
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,synthesis,estimate,-0.900,0.106,,,,,,,
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,floorplan,registers,-0.900,1.219,0.000,,,,,505270.5,tns_ns corrected from -8691.627 (every endpoint) to the register paths that wns_ns and the margin judge
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,pdn,registers,-0.900,1.219,0.000,,,,,505270.5,tns_ns corrected from -8691.627 (every endpoint) to the register paths that wns_ns and the margin judge
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,scan,registers,-0.900,1.064,0.000,,,,,586885.8,tns_ns corrected from -198027.797 (every endpoint) to the register paths that wns_ns and the margin judge
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,global_place,all,-0.430,0.960,0.000,,,,,619949.6,
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,scan_stitch,all,-0.430,0.880,0.000,,,,,622018.1,
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,detail_place,all,-0.430,0.934,0.000,,,,,622393.6,
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,cts,all,0.000,0.606,0.000,0.000,0.100,,,643239.3,
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,global_route,all,-0.100,0.559,0.000,0.000,0.100,0,,644756.1,
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,detail_route,all,0.000,0.633,0.000,0.000,0.061,,0,644756.1,
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,fill,all,0.000,0.633,0.000,0.000,0.061,,,644756.1,
engine-full-9,2026-12-21 12:31,8fdafe2,stripe_engine,eco,all,0.000,0.324,0.000,0.000,0.060,,,644756.1,release 1.0 build from a clean clone of 8fdafe2 (make signoff)
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,synthesis,estimate,-0.900,0.008,,,,,,,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,floorplan,registers,-0.900,0.628,0.000,,,,,868932.5,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,pdn,registers,-0.900,0.628,0.000,,,,,868932.5,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,scan,registers,-0.900,0.612,0.000,,,,,1022029.7,tns_ns corrected from -544001.834 (every endpoint) to the register paths that wns_ns and the margin judge
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,guides,registers,-0.900,0.612,0.000,,,,,1033738.1,tns_ns corrected from -544001.834 (every endpoint) to the register paths that wns_ns and the margin judge
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,global_place,all,-0.430,0.401,0.000,,,,,1172973.3,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,scan_stitch,all,-0.430,0.405,0.000,,,,,1174091.0,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,release,all,-0.430,0.405,0.000,,,,,1174091.0,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,detail_place,all,-0.430,0.452,0.000,,,,,1174836.7,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,cts,all,0.000,0.408,0.000,0.000,0.100,,,1189898.0,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,global_route,all,-0.100,0.412,0.000,0.000,0.102,2,,1198316.9,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,detail_route,all,0.000,0.460,0.000,0.000,0.084,,0,1198316.9,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,fill,all,0.000,0.460,0.000,0.000,0.084,,,1198316.9,
top-full-7,2026-12-21 12:31,8fdafe2,portolan_tmo,eco,all,0.000,0.446,0.000,0.000,0.079,,,1198316.9,release 1.0 build from a clean clone of 8fdafe2 (make signoff)
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,synthesis,estimate,-0.900,0.106,,,,,,,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,floorplan,registers,-0.900,1.219,0.000,,,,,505270.5,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,pdn,registers,-0.900,1.219,0.000,,,,,505270.5,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,scan,registers,-0.900,1.064,0.000,,,,,586885.8,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,global_place,all,-0.430,0.960,0.000,,,,,619949.6,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,scan_stitch,all,-0.430,0.880,0.000,,,,,622018.1,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,spares,all,-0.430,0.304,0.000,,,,,639062.5,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,detail_place,all,-0.430,0.944,0.000,,,,,639481.7,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,cts,all,0.000,0.896,0.000,0.000,0.100,,,664126.6,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,global_route,all,-0.100,0.717,0.000,0.000,0.100,0,,666269.5,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,detail_route,all,0.000,0.752,0.000,0.000,0.087,,0,666269.5,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,fill,all,0.000,0.752,0.000,0.000,0.087,,,666269.5,
engine-full-10,2026-12-21 22:25,6ac1bb4,stripe_engine,eco,all,0.000,0.647,0.000,0.000,0.076,,,666269.5,release 1.1 candidate build (rc1); the engine's layout is unchanged by the top's held outline
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,synthesis,estimate,-0.900,0.093,,,,,,,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,floorplan,registers,-0.900,0.676,0.000,,,,,874424.7,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,pdn,registers,-0.900,0.676,0.000,,,,,874424.7,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,scan,registers,-0.900,0.660,0.000,,,,,1027467.5,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,guides,registers,-0.900,0.660,0.000,,,,,1039208.5,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,global_place,all,-0.430,0.423,0.000,,,,,1178866.5,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,scan_stitch,all,-0.430,0.426,0.000,,,,,1179338.2,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,release,all,-0.430,0.426,0.000,,,,,1179338.2,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,spares,all,-0.430,0.413,0.000,,,,,1207559.4,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,detail_place,all,-0.430,0.414,0.000,,,,,1198808.6,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,cts,all,0.000,0.328,0.000,0.000,0.101,,,1208187.2,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,global_route,all,-0.100,0.243,0.000,0.000,0.100,1,,1224369.8,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,detail_route,all,0.000,0.306,0.000,0.000,0.085,,0,1224369.8,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,fill,all,0.000,0.306,0.000,0.000,0.085,,,1224369.8,
top-full-8,2026-12-21 22:25,6ac1bb4,portolan_tmo,eco,all,0.000,0.306,0.000,0.000,0.085,,0,1224375.3,release 1.1 candidate build (rc1); its top outline is one row taller than the freeze's and is built again
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,synthesis,estimate,-0.900,0.106,,,,,,,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,floorplan,registers,-0.900,1.219,0.000,,,,,505270.5,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,pdn,registers,-0.900,1.219,0.000,,,,,505270.5,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,scan,registers,-0.900,1.064,0.000,,,,,586885.8,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,global_place,all,-0.430,0.960,0.000,,,,,619949.6,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,scan_stitch,all,-0.430,0.880,0.000,,,,,622018.1,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,spares,all,-0.430,0.304,0.000,,,,,639062.5,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,detail_place,all,-0.430,0.944,0.000,,,,,639481.7,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,cts,all,0.000,0.896,0.000,0.000,0.100,,,664126.6,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,global_route,all,-0.100,0.717,0.000,0.000,0.100,0,,666269.5,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,detail_route,all,0.000,0.752,0.000,0.000,0.087,,0,666269.5,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,fill,all,0.000,0.752,0.000,0.000,0.087,,,666269.5,
engine-full-11,2026-12-22 02:15,0240efb,stripe_engine,eco,all,0.000,0.647,0.000,0.000,0.076,,,666269.5,release 1.1 build
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,synthesis,estimate,-0.900,0.093,,,,,,,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,floorplan,registers,-0.900,0.676,0.000,,,,,874424.7,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,pdn,registers,-0.900,0.676,0.000,,,,,874424.7,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,scan,registers,-0.900,0.660,0.000,,,,,1027467.5,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,guides,registers,-0.900,0.660,0.000,,,,,1039208.5,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,global_place,all,-0.430,0.393,0.000,,,,,1179403.5,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,scan_stitch,all,-0.430,0.395,0.000,,,,,1180390.6,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,release,all,-0.430,0.395,0.000,,,,,1180390.6,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,spares,all,-0.430,0.369,0.000,,,,,1207773.5,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,detail_place,all,-0.430,0.422,0.000,,,,,1207265.5,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,cts,all,0.000,0.397,0.000,0.000,0.100,,,1209763.9,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,global_route,all,-0.100,0.276,0.000,0.000,0.101,1,,1233278.5,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,detail_route,all,0.000,0.340,0.000,0.000,0.072,,0,1233278.5,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,fill,all,0.000,0.340,0.000,0.000,0.072,,,1233278.5,
top-full-9,2026-12-22 02:15,0240efb,portolan_tmo,eco,all,0.000,0.340,0.000,0.000,0.072,,0,1233284.0,release 1.1 build
engine-crc-2,2026-12-22 21:53,b39c0a778354,stripe_engine,synthesis,estimate,-0.900,0.106,,,,,,,
engine-crc-2,2026-12-22 21:53,b39c0a778354,stripe_engine,floorplan,registers,-0.900,1.219,0.000,,,,,505270.5,
engine-crc-2,2026-12-22 21:53,b39c0a778354,stripe_engine,pdn,registers,-0.900,1.219,0.000,,,,,505270.5,
engine-crc-2,2026-12-22 21:53,b39c0a778354,stripe_engine,scan,registers,-0.900,1.064,0.000,,,,,586885.8,
engine-crc-2,2026-12-22 21:53,b39c0a778354,stripe_engine,global_place,all,-0.430,0.917,0.000,,,,,620695.4,
engine-crc-2,2026-12-22 21:53,b39c0a778354,stripe_engine,scan_stitch,all,-0.430,0.701,0.000,,,,,622734.7,corner parasitics at every stage
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,synthesis,estimate,-0.900,0.101,,,,,,,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,floorplan,registers,-0.900,0.688,0.000,,,,,871545.2,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,pdn,registers,-0.900,0.688,0.000,,,,,871545.2,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,scan,registers,-0.900,0.673,0.000,,,,,1024644.3,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,guides,registers,-0.900,0.673,0.000,,,,,1036352.6,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,global_place,all,-0.430,0.346,0.000,,,,,1177776.0,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,scan_stitch,all,-0.430,0.348,0.000,,,,,1178144.4,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,release,all,-0.430,0.348,0.000,,,,,1178144.4,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,spares,all,-0.430,0.331,0.000,,,,,1205527.3,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,detail_place,all,-0.430,0.349,0.000,,,,,1205527.3,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,cts,all,0.000,0.356,0.000,0.000,0.100,,,1208368.6,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,global_route,all,-0.100,-0.020,-0.020,0.000,0.136,2,,1213984.2,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,detail_route,all,0.000,0.202,0.000,0.000,0.124,,0,1213984.2,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,fill,all,0.000,0.202,0.000,0.000,0.124,,,1213984.2,
top-crc-2,2026-12-22 21:53,b39c0a778354,portolan_tmo,eco,all,0.000,0.202,0.000,0.000,0.124,,,1213984.2,corner parasitics at every stage
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,synthesis,estimate,-0.900,0.058,,,,,,,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,floorplan,registers,-0.900,0.671,0.000,,,,,881422.8,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,pdn,registers,-0.900,0.671,0.000,,,,,881422.8,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,scan,registers,-0.900,0.657,0.000,,,,,1034634.4,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,guides,registers,-0.900,0.657,0.000,,,,,1046326.4,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,global_place,all,-0.430,0.312,0.000,,,,,1199599.6,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,scan_stitch,all,-0.430,0.313,0.000,,,,,1199908.1,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,release,all,-0.430,0.313,0.000,,,,,1199908.1,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,spares,all,-0.430,0.260,0.000,,,,,1227291.0,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,detail_place,all,-0.430,0.358,0.000,,,,,1225463.9,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,cts,all,0.000,0.331,0.000,0.000,0.100,,,1227485.1,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,global_route,all,-0.100,0.073,0.000,0.000,0.132,1,,1233302.1,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,detail_route,all,0.000,0.141,0.000,0.000,0.102,,0,1233302.1,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,fill,all,0.000,0.141,0.000,0.000,0.102,,,1233302.1,
top-prt-1,2026-12-23 11:10,3c3d72a96d10,portolan_tmo,eco,all,0.000,0.141,0.000,0.000,0.102,,,1233302.1,mend of the port defects; the same layout signed at ec94b20
top-rst-1,2026-12-23 17:30,8a7572c739f7,portolan_tmo,global_route,all,-0.100,-0.001,-0.001,0.000,0.133,4,,1232514.7,
top-rst-1,2026-12-23 17:30,8a7572c739f7,portolan_tmo,detail_route,all,0.000,0.209,0.000,0.000,0.116,,0,1232514.7,
top-rst-1,2026-12-23 17:30,8a7572c739f7,portolan_tmo,fill,all,0.000,0.209,0.000,0.000,0.116,,,1232514.7,
top-rst-1,2026-12-23 17:30,8a7572c739f7,portolan_tmo,eco,all,0.000,0.209,0.000,0.000,0.116,,,1232514.7,"core reset mend; final setup repair at global route; stages before global_route not recorded"
