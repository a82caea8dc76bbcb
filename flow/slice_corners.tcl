# Slice corners after placement

source flow/corners.tcl
