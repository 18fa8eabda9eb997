foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(BUILD_DIR)/$::env(STAGE).png
