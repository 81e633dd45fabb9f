# ============================================================================
# image.tcl: block as DEF for the layout picture
# ============================================================================

# The GUI's offscreen renderer writes no image on this machine, so
# image.py draws the DEF in KLayout instead.
read_db $::env(RESULTS_DIR)/$::env(IMAGE_DB).odb
write_def $::env(DEF_FILE)
