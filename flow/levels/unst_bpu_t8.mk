# The eight-table derivative, built from the same RTL with BPU_NUM_TAGGED = 8

BUILD := build/unst_bpu_t8
DESIGN := designs/unst_bpu_t8.json
RTL_DEFINES := BPU_NUM_TAGGED=8
SIGNOFF_CONFIG := signoff/unst_bpu_t8.toml

# Two-port macros: eight tagged tables, the bimodal table and two corrector tables
TWO_PORT_MACROS := 11

# Outline derived from the first scan-inserted netlist (make outline LEVEL=unst_bpu_t8)
OUTLINE_FILE := flow/levels/unst_bpu_t8.outline
DIE_SIZE = $(shell awk '$$1 == "die" {print $$2, $$3}' $(OUTLINE_FILE) 2> /dev/null)

# Files written from this level's layout and read back by its build and checks
MACRO_LEAD_SDC := constraints/unst_bpu_t8/macro_clock_lead.sdc
BUMPS_FILE := signoff/unst_bpu_t8.bumps.toml
OUTLINE_REFERENCE := flow/base/unst_bpu_t8.outline.tsv
BASE_DIGEST := flow/base/unst_bpu_t8.digest
LEVEL_DOC_DIR := doc/unst_bpu_t8

# Outline reference, written from this level's own final layout, as it has no release yet
OUTLINE_NAME := the derivative's outline
OUTLINE_RELEASE :=

# Channel widths in front of the flipped macros, west to east. Empty shares the free width evenly,
# which the floorplan record of the derivative chose over two uneven shares.
CHANNEL_WIDTHS :=

# Layout pictures of record
PICTURE_DIR := doc/img/unst_bpu_t8

# Routing demand window: none until a routing problem of this layout names one, so the map gives
# the whole die and its hottest bins
CONGESTION_WINDOW :=
