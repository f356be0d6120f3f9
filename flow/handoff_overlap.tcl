# Overlap layer of the abstract, sourced after the technology LEF

# OpenROAD takes no layer from a LEF file read after the technology, and the
# kit's technology LEF has its overlap layer commented out, so the layer is
# added to the technology in the database. Without it the L reads as a
# rectangle.
set tech [ord::get_db_tech]
if {[$tech findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
