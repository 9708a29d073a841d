# refused: a metal-only list may not change a cell
size spare_16_nand2_1 NAND2x2_ASAP7_75t_R
connect spare_16_nand2_1 Y eco_overrun_waiting
