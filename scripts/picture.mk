# PICTURES
# The routed levels for the README, drawn from their final DEFs without the supply grid.
# The cluster's picture places the partition's own cells and SRAMs in each of its instances and
# draws the partition's clock tree faintly under its cells.
PICTURE_DIR         ?= doc/images
PICTURE_CLUSTER_DIR ?= build/tlc_cluster
PICTURE_LEFS        := $(CELL_LEFS) $(LEF_DIR)/fakeram7_64x256.lef $(LEF_DIR)/fakeram_32x46.lef \
                       $(PARTITION_DIR)/tlc_chan.lef
PICTURE_TRUNK       := clk|clk_trunk_\d+_out|clk_tree\d*(_[we]_\d+)?(_tap)?_out

.PHONY: picture
picture:
	@mkdir -p $(PICTURE_DIR)
	python3 scripts/layout_picture.py --def $(PARTITION_DIR)/6_final.def --lef $(PICTURE_LEFS) \
	  --width 1600 --out $(PICTURE_DIR)/tlc_chan_routed.png
	python3 scripts/layout_picture.py --def $(PICTURE_CLUSTER_DIR)/6_final.def \
	  --partition-def $(PARTITION_DIR)/6_final.def --lef $(PICTURE_LEFS) --trunk '$(PICTURE_TRUNK)' \
	  --width 2400 --out $(PICTURE_DIR)/tlc_cluster_routed.png
