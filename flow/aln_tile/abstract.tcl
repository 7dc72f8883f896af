source flow/aln_tile/setup.tcl

read_db $build/6_final.odb
write_abstract_lef -bloat_occupied_layers $build/aln_tile.lef

# The top places mirrored copies (MX, MY, R180) so that every pin edge faces its
# channel, and the abstract declares no symmetry of its own, which would allow R0
# only.
set file [open $build/aln_tile.lef]
set text [read $file]
close $file
if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
  error "abstract: no CLASS BLOCK line in $build/aln_tile.lef"
}
set file [open $build/aln_tile.lef w]
puts -nonewline $file $text
close $file
