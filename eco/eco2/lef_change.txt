# Antenna statements of the pins whose figures ECO 2 changes in zfeq_core's LEF, as eco/eco2/lef_change.py reads them.
# Copied from the LEF that flow/zfeq_core/abstract.tcl wrote from eco/eco2/core.tcl with the buffer at the pin (run
# r14), after checking them against the layout: the pin now drives one sg13g2_buf_8 beside it (0.7254 um2 of gate
# area, against two sg13g2_inv_1 and 0.4836 um2 in ECO 1), over 4.3 um2 of Metal3 (ECO 1 also had 60 um2 of Metal5).
# Every other statement of the pin, and every other line outside OBS, stays as in ECO 1's LEF.
PIN scan_en
ANTENNAPARTIALMETALAREA 4.293000 LAYER Metal3 ;
ANTENNAPARTIALMETALSIDEAREA 19.498500 LAYER Metal3 ;
ANTENNAMODEL OXIDE1 ;
ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
ANTENNAMAXAREACAR 8.489110 LAYER Metal3 ;
ANTENNAMAXSIDEAREACAR 38.002482 LAYER Metal3 ;
ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
