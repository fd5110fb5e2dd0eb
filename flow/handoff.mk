# ---------------------------------------------------------------------------
# handoff.mk : hand-off set of each revision
# ---------------------------------------------------------------------------

# GDS and netlists of both levels, the SDC of each mode, the partition's
# abstract and the top's views, with a checksum list. Each revision's set
# is made from its own build folders.
HANDOFF_BUILD   := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC     := $(foreach level,spur_chain spur_canceller,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

# Files of one level's build folder. The abstract step writes each
# corner's SPEF and mean flop insertion beside its Liberty, so those are
# copied but not named as prerequisites.
handoff_targets = $(1)/6_final.gds $(1)/6_final.v $(1)/$(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)
handoff_files = $(call handoff_targets,$(1),$(2)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef $(1)/$(2)_$(corner).insertion)

HANDOFF_BASE  := $(CHAIN_BUILD):spur_chain $(TOP_BUILD):spur_canceller
HANDOFF_FINAL := $(FINAL_CHAIN_BUILD):spur_chain $(FINAL_TOP_BUILD):spur_canceller

levels_targets = $(foreach pair,$(1),$(call handoff_targets,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))
levels_files = $(foreach pair,$(1),$(call handoff_files,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))

.PHONY: handoff handoff_base handoff_final
handoff: handoff_base handoff_final
handoff_base: $(HANDOFF_BUILD)/base/SHA256SUMS
handoff_final: $(HANDOFF_BUILD)/final/SHA256SUMS

# Each file keeps its level in its name: spur_chain.gds, spur_canceller.v
# and so on. The SPEF of a corner is written with its Liberty.
define handoff_set
$(HANDOFF_BUILD)/$(1)/SHA256SUMS: $(call levels_targets,$(2)) $(HANDOFF_SDC)
	rm -rf $(HANDOFF_BUILD)/$(1)
	mkdir -p $(HANDOFF_BUILD)/$(1)/constraints
	for file in $(call levels_files,$(2)); do \
	    level=$$$$(basename $$$$(dirname $$$$file) | sed 's/_final$$$$//'); \
	    name=$$$$(basename $$$$file | sed "s/^6_final/$$$$level/"); \
	    cp $$$$file $(HANDOFF_BUILD)/$(1)/$$$$name || exit 1; \
	done
	cp $(HANDOFF_SDC) $(HANDOFF_BUILD)/$(1)/constraints/
	cd $(HANDOFF_BUILD)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff $(1): $$$$(wc -l < $$@) files in $(HANDOFF_BUILD)/$(1)"
endef

$(eval $(call handoff_set,base,$(HANDOFF_BASE)))
$(eval $(call handoff_set,final,$(HANDOFF_FINAL)))
