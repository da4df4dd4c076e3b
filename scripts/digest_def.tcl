# writes a stage database as DEF, with its global routing guides and the order of its nets' pins, for
# the stage digests (scripts/digest.py)
read_db $env(DIGEST_DATABASE)
write_def $env(DIGEST_DEF)
set out [open $env(DIGEST_GUIDES) w]
foreach net [[ord::get_db_block] getNets] {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {[llength $guides]} {
    puts $out "[$net getName] [join $guides ,]"
  }
}
close $out
# each net's pins in the database's own order, which DEF does not keep and which the placer's sums follow
set out [open $env(DIGEST_ORDER) w]
foreach net [[ord::get_db_block] getNets] {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  puts $out "[$net getName] [join $pins " "]"
}
close $out
