# The ten-table 1 GHz grade, built in build/ as releases 2.0 and 2.1 were

BUILD := build
DESIGN := design.json
RTL_DEFINES :=
SIGNOFF_CONFIG := signoff/unst_bpu_1g.toml

# Two-port macros: ten tagged tables, the bimodal table and two corrector tables
TWO_PORT_MACROS := 13

# Outline of release 1.1, which this grade keeps: die width and height in um
DIE_SIZE := 162.486 102.330

# Files written from this level's layout and read back by its build and checks
MACRO_LEAD_SDC := constraints/unst_bpu_1g/macro_clock_lead.sdc
BUMPS_FILE := signoff/unst_bpu_1g.bumps.toml
OUTLINE_REFERENCE := flow/base/outline_1.1.tsv
BASE_DIGEST := flow/base/unst_bpu_1g.digest
LEVEL_DOC_DIR := doc/unst_bpu_1g

# Outline reference, named in the floorplan check by the release it was written from
OUTLINE_NAME := release 1.1
OUTLINE_RELEASE := 1.1

# Channel widths: the free width shared evenly
CHANNEL_WIDTHS :=

# Layout pictures of record
PICTURE_DIR := doc/img

# Routing demand window over the history's drop_q selection, where global routing once overflowed:
# x1 y1 x2 y2 in um
CONGESTION_WINDOW := 80 78 96 88
