# CORNERS
# CORNERS names the corners of a stage (slow, fast, typical), each with its own
# set of Liberty files; the macros' typical views serve every corner.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $::env(LAYOUT_DONT_USE)
