# Fault: read data bit 17 takes the ERROR_CAUSE decode in place of the CONFIG
# decode, which the equivalence check must catch
s/^connect spare_59_nand2_0 B _012717_$/connect spare_59_nand2_0 B _012696_/
