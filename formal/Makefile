# Proofs for mutants of the sign-off draw that no run can catch. Each .sby
# proves its variant and has tasks with a variant or input that does reach
# the ports, whose proofs must fail ('expect fail'). sby exits non-zero on any
# other result: a proof that fails or stays undecided, a negative task that
# passes, or an error; a missing sby stops make.
#   make -C formal [OUT=build/formal] [SBYFLAGS=-j4]
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT ?= build/formal
SBY ?= sby
SBYFLAGS ?= -j 4
PROOFS := pass_start frame_beats writeback issue_flags fill_active read_gate window_address

all: $(PROOFS)

$(PROOFS):
	cd $(ROOT) && mkdir -p $(OUT) && $(SBY) $(SBYFLAGS) -f --prefix $(OUT)/$@ formal/$@.sby

.PHONY: all $(PROOFS)
