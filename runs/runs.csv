run,level,revision,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,slvt_pct,record
synth-1,wbe_lane,-,synthesis,-14,,,,,3115.7,15923,,0.0,runs/synthesis.rst
synth-1,wbe_tracker,-,synthesis,-21,,,,,7045.5,50768,,0.0,runs/synthesis.rst
synth-1,wbe_top,-,synthesis,2,,,,,5635.4,34453,,0.0,runs/synthesis.rst
place-1,wbe_lane,a,placement,75.0,0.0,-8.0,,,3919.5,18379,58.00,0.98,runs/placement_rev_a.rst
place-1,wbe_tracker,a,placement,-4.7,-10.6,-7.1,,,8309.8,56417,55.07,7.19,runs/placement_rev_a.rst
place-1,wbe_top,a,placement,-218.9,-27667.4,-6.2,,,8455.6,53983,,4.74,runs/placement_rev_a.rst
place-2,wbe_lane,a,placement,44.4,0.0,-9.6,,,,18250,57.95,0.35,runs/placement_rev_a.rst
place-2,wbe_tracker,a,placement,9.5,0.0,-7.1,,,,56492,55.09,7.21,runs/placement_rev_a.rst
place-2,wbe_top,a,placement,-405.3,-39935.5,-6.1,,,,53758,,5.38,runs/placement_rev_a.rst
place-3,wbe_top,a,placement,,,,,,,,,,runs/placement_top_regions.rst
place-4,wbe_top,a,placement,-1007.8,-158506.4,0.5,,,11489.1,91530,64.71,9.79,runs/placement_top_regions.rst
place-5,wbe_top,a,placement,-106.3,-5602.2,-2.4,,,8724.9,55096,62.91,2.67,runs/placement_top_regions.rst
place-6,wbe_top,a,placement,31.5,0.0,-2.4,,,8741.1,54095,62.92,3.19,runs/placement_top_regions.rst
place-6,wbe_top,b,placement,9.8,0.0,0.0,,,8685.5,53610,63.56,3.21,runs/placement_top_regions.rst
place-7,wbe_top,a,placement,17.6,0.0,-2.1,,,8758.9,54032,62.93,2.51,runs/placement_top_regions.rst
