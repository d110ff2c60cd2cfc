run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
2026-12-22-first-placement,global placement,-136.904,-140720.080,-0.615,,,1432833
2026-12-22-first-placement,repair_design,-11.829,-3322.491,-0.615,,,1509668
2026-12-22-first-placement,detailed placement,-11.511,-3151.772,-0.615,,,1509668
2026-12-22-first-placement,detailed placement with one repair_timing (estimate),-1.649,-149.757,,,,1526239
2026-12-22-ci-rehearsal,global placement,-239.060,-150455.399,-0.646,,,1462726
2026-12-22-ci-rehearsal,detailed placement,-10.021,-3002.751,-0.663,,,1535481
2026-12-22-committed-rtl-placement,global placement,-136.785,-124380.709,-0.644,,,1438817
2026-12-22-committed-rtl-placement,repair_design,-13.595,-2272.451,-0.644,,,1516296
2026-12-22-committed-rtl-placement,detailed placement,-13.224,-2216.636,-0.644,,,1516296
2026-12-22-committed-rtl-placement,detailed placement with one repair_timing (estimate),-1.095,-71.563,-0.644,,,1533868
2026-12-22-trial-global-route,global route trial before the clock tree,,,,3065,,1533868
2026-12-23-clock-tree,clock tree 1 (flow mode),0.014,,-2.988,,,
2026-12-23-clock-tree,clock tree 2 (flow mode),-0.118,-0.894,0.043,,,
2026-12-23-clock-tree,global route trial Metal2 0.65,,,,1,,
2026-12-23-clock-tree,global route trial Metal2 0.40,,,,0,,
2026-12-23-first-full-pass,global placement (func),-66.673,-101153.414,-0.401,,,1418723
2026-12-23-first-full-pass,repair_design (func),-4.419,-866.854,-0.401,,,1482281
2026-12-23-first-full-pass,detailed placement with setup repair (func),-0.028,-0.033,-0.437,,,1483305
2026-12-23-first-full-pass,clock tree (flow mode),-0.071,-0.132,0.049,,,1705527
2026-12-23-first-full-pass,global route (flow mode),-0.500,-2.270,,0,,1767465
2026-12-23-first-full-pass,detailed route,,,,,0,1767863
2026-12-23-first-full-pass,sign-off extracted (func slow; hold worst corner),-3.548,-50.720,-0.604,,522,1767863
2026-12-23-clean-signoff,detailed placement with setup repair (func),0.006,0.000,,,,
2026-12-23-clean-signoff,clock tree (flow mode),-0.045,-0.508,0.049,,,
2026-12-23-clean-signoff,global route (flow mode),-0.050,-0.450,,0,,
2026-12-23-clean-signoff,detailed route,,,,,0,
2026-12-23-clean-signoff,sign-off extracted (func slow; hold worst corner),-0.889,-25.720,-0.316,,0,1783722
2026-12-23-clean-signoff,balance trial: global route (flow mode),-0.280,-0.430,,0,,
2026-12-23-clean-signoff,balance trial: sign-off extracted (func slow; hold worst corner),-1.153,,-0.373,,,
2026-12-23-parasitic-correlation,clean run final netlist: global-route estimate with the platform model (func slow),-0.029,,-0.303,,,
2026-12-23-parasitic-correlation,clean run final netlist: global-route estimate with flow/layer_rc.tcl (func slow),-0.889,,-0.310,,,
2026-12-23-parasitic-correlation,clean run final netlist: sign-off SPEF (func slow),-0.889,,-0.316,,,
2026-12-23-closure-run,global route after repair (flow mode),-0.337,-0.300,0.050,0,,
2026-12-23-closure-run,sign-off extracted (func slow; hold worst corner),-0.228,-0.250,-0.036,,,
2026-12-23-routed-hold-eco,trial on the closure run's routed database: sign-off extracted (func slow; hold worst corner),0.000,0.000,0.000,,0,
2026-12-23-kit-eco-trial,trial on 5765062's final database: stage report after (slow; hold worst corner),-1.372,,0.000,,0,
2026-12-23-closure-run,placement after setup repair (flow mode),-0.028,-0.125,,,,
2026-12-23-closure-run,clock tree after repair (flow mode),-0.371,-27.617,0.049,,,
2026-12-24-signoff-run,clock tree after repair (flow mode),-0.676,-28.293,0.044,,,
2026-12-24-signoff-run,global route after repair (flow mode),-0.111,-0.1,,0,,
2026-12-24-signoff-run,routed ECO stage before (extracted; slow setup; fast hold),-0.134,,-0.065,,,
2026-12-24-signoff-run,routed ECO stage after clock pin buffers (extracted),-0.134,,-0.071,,0,
2026-12-24-signoff-run,routed ECO stage after repair_design (first attempt; extracted),-0.941,,0.000,,0,
2026-12-24-signoff-run,routed ECO stage after driver sizing (second attempt; extracted),0.000,0.000,0.000,,0,1735985
2026-12-24-clean-make-signoff,global route (estimated wires),-0.130,,,,,
2026-12-24-clean-make-signoff,routed ECO stage before (extracted),-0.134,,-0.065,,,
2026-12-24-clean-make-signoff,routed ECO stage after clock pin buffers (extracted),-0.134,,-0.071,,,
2026-12-24-clean-make-signoff,routed ECO stage final (extracted),0.000,0.000,0.000,,,
2026-12-24-clean-make-signoff,sign-off huallaga_reg,0.015,,0.046,,0,1736460
2026-12-24-clean-make-signoff,kit ECO before (updated kit; extracted),-0.354,,0.000,,,
2026-12-24-clean-make-signoff,kit ECO after first round (extracted),-0.165,,0.000,,,
2026-12-24-clean-make-signoff,kit ECO final (extracted),-0.004,,0.000,,,
2026-12-24-clean-make-signoff,sign-off huallaga_reg_eco (DRC not ended; hold met),-0.0036,,,,,
2026-12-24-release-runs,sign-off huallaga_reg (release; database of ba2115a),0.015,,0.046,,0,1736460
2026-12-24-release-runs,kit ECO before (updated kit; extracted),-0.354,,0.000,,,
2026-12-24-release-runs,kit ECO after first round (extracted),-0.165,,0.000,,,
2026-12-24-release-runs,kit ECO after second round (20 ps setup margin; extracted),0.000,0.000,0.000,,,
2026-12-24-release-runs,kit ECO final (extracted),0.000,0.000,0.000,,,
2026-12-24-release-runs,sign-off huallaga_reg_eco (release),0.032,,0.049,,0,1754870
2026-12-24-release-runs,main routed ECO stage again at 11c4623 (extracted; DEF same as ba2115a),0.000,0.000,0.000,,,
2026-12-24-clean-release-make-signoff,routed ECO stage before (extracted),-0.134,,-0.065,,,
2026-12-24-clean-release-make-signoff,routed ECO stage final (extracted),0.000,0.000,0.000,,,
2026-12-24-clean-release-make-signoff,sign-off huallaga_reg (release),0.015,,0.046,,0,1736464
2026-12-24-clean-release-make-signoff,kit ECO before (updated kit; extracted),-0.354,,0.000,,,
2026-12-24-clean-release-make-signoff,kit ECO after first round (extracted),-0.164,,0.000,,,
2026-12-24-clean-release-make-signoff,kit ECO final (extracted),0.000,0.000,0.000,,,
2026-12-24-clean-release-make-signoff,sign-off huallaga_reg_eco (release),0.029,,0.049,,0,1754875
2026-12-25-clock-tree-structure,global route (release 1.0's tree; clean build of 219df69),-0.133,-0.133,0.024,0,,1732780
2026-12-25-clock-tree-structure,global route (run 1; regions of four by two),-0.147,-0.4,0.053,0,,1701728
2026-12-25-clock-tree-structure,global route (run 2; regions of about 300 um),-0.082,-0.082,0.048,0,,1727520
2026-12-25-clock-tree-structure,global route (run 4; levels below every tap and gate),-0.224,-0.224,0.050,0,,1713560
2026-12-27-vertical-confidence,detailed placement (main level),0.242,0.000,,,,
2026-12-27-vertical-confidence,global route (main level; after the stage's repair),0.043,,,0,,
2026-12-27-vertical-confidence,sign-off (main level),0.213,,0.051,,0,
2026-12-27-value-noise-tracking,detailed placement (main level),-0.562,-1.309,,,,
2026-12-27-value-noise-tracking,global route (main level; after the stage's repair),-0.54,-8.81,,0,,
2026-12-27-value-noise-tracking,sign-off (main level),-0.111,-0.331,0.052,,0,
2026-12-27-edge-source-setup,detailed placement (4dc07dc; stopped for its utilization of 57.28 %),-0.012,-0.019,,,,
2026-12-27-edge-source-setup,detailed placement (607e649; main level),0.162,0.000,,,,
2026-12-27-edge-source-setup,global route (607e649; main level; after the stage's repair),0.052,,0.050,0,,
2026-12-27-edge-source-setup,sign-off (607e649; main level),0.063,0.000,0.050,,0,1727325
2026-12-27-edge-source-setup,sign-off (607e649; ECO level),0.031,0.000,0.051,,0,
2026-12-28-macro-diodes,global route (8607aca; main level; after the stage's repair),0.048,,,0,,
2026-12-28-macro-diodes,sign-off (8607aca; main level),0.057,0.000,0.050,,0,1734942
2026-12-28-macro-diodes,sign-off (8607aca; ECO level),0.022,0.000,0.054,,0,
