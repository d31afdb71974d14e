# Antenna statements of the pins whose figures ECO 2 changes in zfeq_core's LEF, as eco/eco2/lef_change.py reads them.
# Copied from the LEF that flow/zfeq_core/abstract.tcl wrote from the first run of eco/eco2/core.tcl (run r14), after
# checking them against the new tree: the pin now drives the four sg13g2_buf_8 of the tree's top level (4 x 0.7254 =
# 2.9016 um2 of gate area, against two sg13g2_inv_1 and 0.4836 um2 in ECO 1), and its net to them has 517 um2 of
# Metal5 (60 in ECO 1). Every other statement of the pin, and every other line outside OBS, stays as in ECO 1's LEF.
PIN scan_en
ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
ANTENNAPARTIALMETALAREA 2.160900 LAYER Metal4 ;
ANTENNAPARTIALMETALAREA 517.052000 LAYER Metal5 ;
ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
ANTENNAPARTIALMETALSIDEAREA 9.900000 LAYER Metal4 ;
ANTENNAPARTIALMETALSIDEAREA 2328.534000 LAYER Metal5 ;
ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
ANTENNAMODEL OXIDE1 ;
ANTENNAGATEAREA 2.901600 LAYER Metal5 ;
ANTENNAMAXAREACAR 187.205267 LAYER Metal5 ;
ANTENNAMAXSIDEAREACAR 843.076924 LAYER Metal5 ;
ANTENNAMAXCUTCAR 0.248829 LAYER TopVia1 ;
