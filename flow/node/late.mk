# repair margins
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# clock tree
# the tree is built on M5 estimates with large buffers, and timing repair
# waits for the constraints to be read again on the built tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# small leaf clusters, since the tool's defaults left four clock pins at
# 63 ps against the 60 ps slew limit at the typical corner
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl

