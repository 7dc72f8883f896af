
# 1.2 GHZ GRADE
# These settings follow release 1.x's in the grade's copy of the flow and replace
# what differs.
set sdc constraints/aln_top_1200.func.sdc
