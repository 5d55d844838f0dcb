HANDOFF = build/handoff

.PHONY: handoff branch_pair-views dcb-views

# views of both levels from their final databases, without running the flow
handoff: branch_pair-views dcb-views

branch_pair-views: $(HANDOFF)/branch_pair/manifest.tsv

dcb-views: $(HANDOFF)/dcb/manifest.tsv

# The stamp holds the checksums of the files that a level's views are made
# from. It is rewritten only when their content changes or a view is missing,
# so that the views follow content and not file dates.
$(HANDOFF)/branch_pair/inputs.sha256: FORCE
	python3 scripts/handoff.py stamp branch_pair $(@D)

# the top's timing views are computed with the partition's
$(HANDOFF)/dcb/inputs.sha256: $(HANDOFF)/branch_pair/manifest.tsv FORCE
	python3 scripts/handoff.py stamp dcb $(@D)

# Timing views and abstract go into the level's results, where the top's flow
# and sign-off read the partition's merged views, one corner a session
# (flow/write_view.tcl). The old views and the old extraction are removed
# first, so that a failed session leaves no stale view behind, and the first
# session extracts the level again for all six.
VIEW_CORNERS = slow typ fast
view_files = $*.lef $(foreach corner,$(VIEW_CORNERS),$*_$(corner).lib $*_func_$(corner).lib)

$(HANDOFF)/%/manifest.tsv: $(HANDOFF)/%/inputs.sha256
	rm -f $@ $(addprefix build/$*/results/ihp-sg13g2/$*/base/,$(view_files)) build/$*/objects/ihp-sg13g2/$*/base/view_nominal.spef
	for mode in merged func; do \
	  for corner in $(VIEW_CORNERS); do \
	    $($*_flow) run RUN_SCRIPT=$(CURDIR)/flow/write_view.tcl RUN_LOG_NAME_STEM=write_view_$${mode}_$$corner \
	      CORNERS=$$corner VIEW_MODE=$$mode > /dev/null \
	      || { tail -20 build/$*/logs/ihp-sg13g2/$*/base/write_view_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/handoff.py write $* $(@D)
