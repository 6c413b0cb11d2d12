# Placid-GCAL Liberty views against the routed macro

.PHONY: check-liberty

# compare each corner's view with the macro's own timing
# The views and parasitics are named in the recipe only, so that this check never starts a stage of the flow.
# A missing file fails the corner.
check-liberty:
	@status=0; for corner in $(VIEW_CORNERS); do \
		echo "check-liberty: $$corner"; \
		GCAL_BUILD=$(BUILD) GCAL_VIEW_CORNER=$$corner $(LAYOUT) flow/check_liberty.tcl \
			> $(BUILD)/check_liberty_$$corner.log 2>&1 || status=1; \
		grep '^check_liberty:' $(BUILD)/check_liberty_$$corner.log | grep -v ' is missing$$' || true; \
		grep -E '^(Error|\[ERROR)' $(BUILD)/check_liberty_$$corner.log || true; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-liberty: FAIL"; exit 1; fi; echo "check-liberty: PASS"
