# Place-and-route tool

# The flow's make runs every stage in this tool, which takes OpenROAD's commands
export OPENROAD_EXE ?= $(shell command -v laypnr)
