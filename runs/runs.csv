run,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilisation_pct,record
place-1,39eecbc and work tree,place,-0.456,-28.647,0.013,0,not run,16475.1,50.5,place-1.rst
