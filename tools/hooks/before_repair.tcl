# ==============================================================================
# before_repair.tcl
# laypnr's repairs without crosstalk cures
# ==============================================================================

# laypnr's repairs also buffer nets against crosstalk, which no limit of the
# block asks for and which crowds the routes. The setting is kept in the
# database, and each stage sets it again before it repairs.
set_signoff_parts -noise_cures 0
