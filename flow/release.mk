# RELEASE RUN
# After 'make signoff' on a clean checkout: sign-off's release bars on both
# levels, side by side, each in a folder of its own so that the folders of
# 'make signoff' stay as they are. At a release nothing may be open, so a
# level with open items gives SIGNOFF FAIL. build/release/summary.txt lists
# each level's exit status and last line. The target fails unless both pass.
RELEASE_DIR = build/release
RELEASE_SLICE_CORES ?= 4
RELEASE_TOP_CORES ?= 8

.PHONY: release

release:
	test -f build/signoff/summary.txt || { echo "release: run make signoff first"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	( $(SIGNOFF) run signoff/osu_slice.toml --release -j $(RELEASE_SLICE_CORES) --out $(RELEASE_DIR)/osu_slice \
	    > $(RELEASE_DIR)/osu_slice.log 2>&1; echo $$? > $(RELEASE_DIR)/osu_slice.status ) & \
	( $(SIGNOFF) run signoff/osu_top.toml --release -j $(RELEASE_TOP_CORES) --out $(RELEASE_DIR)/osu_top \
	    > $(RELEASE_DIR)/osu_top.log 2>&1; echo $$? > $(RELEASE_DIR)/osu_top.status ) & \
	wait
	for level in osu_slice osu_top; do \
	  echo "$$level $$(cat $(RELEASE_DIR)/$$level.status) $$(tail -n 1 $(RELEASE_DIR)/$$level.log)"; \
	done > $(RELEASE_DIR)/summary.txt
	cat $(RELEASE_DIR)/summary.txt
	! grep -qv '^[a-z_]* 0 SIGNOFF PASS' $(RELEASE_DIR)/summary.txt
