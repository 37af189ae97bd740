# ==============================================================================
# trim.mk: settings and passes of the top's last repairs (read by mk/flow.mk)
# ==============================================================================

# The last repairs (flow/common/trim.tcl, through flow/atc_top/trim.tcl) on
# the threshold swaps and their extraction. The swaps route every signal net
# again and end without timing the new wires. Each pass repairs hold on the
# previous result's extraction, routes every signal net again as the ECO
# does, and extracts its own result; the passes end with the first whose own
# extraction meets hold at the flow's corners (slow and fast), and the stage
# fails if pass TOP_TRIM_PASSES still misses. The clock slew and data slew
# bounds are the bank's. The top names no pins for hold moves.
TOP_TRIM             = 1
TOP_TRIM_CLOCK_SLEW  = 60
TOP_TRIM_SLEW_LIMIT  = 300
TOP_TRIM_PASSES      = 4

# The passes, then the final report and GDS as the variant 'trim'
.PHONY: top-trim-run
top-trim-run:
	mkdir -p $(TOP_TRIM_RESULTS)
	cp $(TOP_SWAP)/6_final.odb $(TOP_TRIM_RESULTS)/7_eco.odb
	cp $(TOP_SWAP)/6_final.sdc $(TOP_TRIM_RESULTS)/7_eco.sdc
	cp $(TOP_SWAP)/6_final.spef $(TOP_TRIM_RESULTS)/8_trim_0.spef
	pass=1; \
	while :; do \
	    rm -f $(TOP_TRIM_RESULTS)/8_trim_hold.txt; \
	    $(TOP_FLOW) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=trim run RUN_SCRIPT=$(CURDIR)/flow/atc_top/trim.tcl \
	        RUN_LOG_NAME_STEM=8_trim_$$pass TRIM_SPEF=$(CURDIR)/$(TOP_TRIM_RESULTS)/8_trim_$$((pass - 1)).spef \
	        TRIM_FILE= TRIM_CLOCK_SLEW=$(TOP_TRIM_CLOCK_SLEW) TRIM_SLEW_LIMIT=$(TOP_TRIM_SLEW_LIMIT) || exit 1; \
	    hold=$$(cat $(TOP_TRIM_RESULTS)/8_trim_hold.txt) || exit 1; \
	    case "$$hold" in \
	        ''|*[!0-9.-]*) echo "top-trim-run: pass $$pass wrote no hold figure ('$$hold')"; exit 1;; \
	    esac; \
	    cp $(TOP_TRIM_RESULTS)/8_trim.spef $(TOP_TRIM_RESULTS)/8_trim_$$pass.spef; \
	    cp $(TOP_TRIM_RESULTS)/6_1_fill.odb $(TOP_TRIM_RESULTS)/7_eco.odb; \
	    cp $(TOP_TRIM_RESULTS)/8_trim.sdc $(TOP_TRIM_RESULTS)/7_eco.sdc; \
	    echo "top-trim-run: pass $$pass, worst hold $$hold ps on its own extraction"; \
	    if awk -v hold="$$hold" 'BEGIN { exit !(hold + 0 >= 0) }'; then break; fi; \
	    if [ $$pass -ge $(TOP_TRIM_PASSES) ]; then \
	        echo "top-trim-run: hold still missed after $$pass passes"; exit 1; \
	    fi; \
	    pass=$$((pass + 1)); \
	done
	cp $(TOP_TRIM_RESULTS)/8_trim.sdc $(TOP_TRIM_RESULTS)/6_1_fill.sdc
	cp $(TOP_TRIM_RESULTS)/8_trim.sdc $(TOP_TRIM_RESULTS)/6_final.sdc
	$(TOP_FLOW) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=trim do-6_report do-gds
