# ECO 1
# The sources of release 1.1 are a fresh copy of rtl/, tb/ and model/ with the RTL, model and
# bench patches of eco/eco1/ applied in that order. The copy is made again only when a
# checksum of its inputs changes, since a fresh checkout gives every file a new date.
eco1_dir     = build/setebos_lpm_eco1
eco1_src     = $(eco1_dir)/src
eco1_patches = $(wildcard $(addprefix eco/eco1/,rtl.patch model.patch tb.patch))
eco1_cases   = tests/cases/occupancy_churn.svh

.PHONY: eco1-source eco1-signoff eco1-inputs-force

eco1-source: $(eco1_dir)/src.done

# The checksum file gets a new date only when its content changes.
$(eco1_dir)/inputs.sha256: eco1-inputs-force
	mkdir -p $(@D)
	sum=$$(find rtl tb model $(eco1_patches) $(wildcard $(eco1_cases)) -type f -not -path '*/__pycache__/*' \
	  | LC_ALL=C sort | xargs sha256sum | sha256sum); \
	  test "$$sum" = "$$(cat $@ 2>/dev/null)" || echo "$$sum" > $@

# Every hunk must apply without fuzz, and no backup or reject file is written. When the model
# patch brings the churn case generator, its output must equal the committed case file.
$(eco1_dir)/src.done: $(eco1_dir)/inputs.sha256
	rm -rf $(eco1_src) $@
	mkdir -p $(eco1_src)
	cp -R rtl tb model $(eco1_src)/
	for part in rtl model tb; do \
	  if test -f eco/eco1/$$part.patch; then \
	    echo "applying eco/eco1/$$part.patch"; \
	    patch -p1 -d $(eco1_src) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	      < eco/eco1/$$part.patch || exit 1; \
	  fi; \
	done
	test -z "$$(find $(eco1_src) -name '*.orig' -o -name '*.rej')"
	rm -f $(eco1_dir)/occupancy_churn.svh.new
	if test -f $(eco1_src)/model/occupancy_cases.py; then \
	  (cd $(eco1_src) && python3 model/occupancy_cases.py --out $(CURDIR)/$(eco1_dir)/occupancy_churn.svh.new) || exit 1; \
	  diff -u $(eco1_cases) $(eco1_dir)/occupancy_churn.svh.new || \
	    { echo "$(eco1_cases) is not what model/occupancy_cases.py writes"; exit 1; }; \
	  rm -f $(eco1_dir)/occupancy_churn.svh.new; \
	fi
	cp $< $@

# Design description and bench of the patched copy, as CI runs them
eco1-signoff: eco1-source
	$(SIGNOFF) run signoff/setebos_lpm_eco1.toml -j $(SIGNOFF_J) --only design,bench --out build/ci/eco1
