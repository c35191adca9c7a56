set_thread_count 4

# CORNERS
define_corners slow fast
read_liberty -corner slow $::env(KIT_LIB_SLOW)
foreach lib $::env(SRAM_LIB_SLOW) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(KIT_LIB_FAST)
foreach lib $::env(SRAM_LIB_FAST) {
  read_liberty -corner fast $lib
}
