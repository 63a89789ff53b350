run,stage,source,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
1,route,signoff slack and electrical,1.998,0.000,-0.021,0,0,1258139,first_signoff.rst
2,route,signoff slack and electrical,2.284,0.000,0.068,0,0,1257272,first_signoff.rst
3,signoff,signoff whole run,1.547,0.000,0.078,0,0,1257319,first_signoff.rst
4,signoff,signoff whole run,1.547,0.000,0.078,0,0,1257319,first_signoff.rst
5,signoff,signoff whole run at RTL freeze,1.935,0.000,0.051,0,0,1262873,rtl_freeze_signoff.rst
6,signoff,signoff whole run with --record after spare cells and new SRAM clock feeds,2.163,0.000,0.045,0,0,1273565,release_1_0.rst
7,signoff,release 1.0: make signoff with --release on a clean checkout,2.163,0.000,0.045,0,0,1273565,release_1_0.rst
8,signoff,release 1.1 whole run with --record after the metal patch (karst_dly_eco),2.163,0.000,0.045,0,0,1273565,eco_1_1.rst
9,signoff,release 1.1: make signoff with --release of both configurations on a clean checkout,2.163,0.000,0.045,0,0,1273565,release_1_1.rst
