# ---------------------------------------------------------------------------
# target.mk  Make target of the pair delay proof
# ---------------------------------------------------------------------------

# Revision G's single-port pair delay proven equal to the shift register at
# three lengths, and a faulty copy whose captured pair leaves one cycle
# late, which the fault runs must catch at the ports. The proof runs on
# revision G's patched copy and reuses the gated-row proof's scripts.
FFT_DELAY_PAIR_PROOF_DIR   := $(BUILD)/fft_delay_pair_proof
FFT_DELAY_PAIR_PROOF_TESTS  = $(MEM_SRC)/tests/fft_delay_pair_proof
FFT_DELAY_PAIR_PROOF_TASKS := proof_16 proof_8 proof_6 fault_8 fault_6
FFT_DELAY_PAIR_FAULT       := $(FFT_DELAY_PAIR_PROOF_DIR)/fault

fft-delay-pair-proof: mem-src
	@rm -rf $(FFT_DELAY_PAIR_PROOF_DIR) && mkdir -p $(FFT_DELAY_PAIR_FAULT)/rtl
	$(PYTHON) $(MEM_SRC)/tests/fft_delay_proof/translate_cell.py --cell sg13g2_slgcp_1 \
		--cells $(KIT_VERILOG)/sg13g2_stdcell.v --primitives $(KIT_VERILOG)/sg13g2_udp.v \
		--output $(FFT_DELAY_PAIR_PROOF_DIR)/sg13g2_slgcp_1.v
	@sed 's/out_word    <= phase ? read_pair\[63:32\]/out_word    <= !phase ? read_pair[63:32]/' \
		$(MEM_SRC)/rtl/dpp_fft_delay_pair.sv > $(FFT_DELAY_PAIR_FAULT)/rtl/dpp_fft_delay_pair.sv
	@diff -u $(MEM_SRC)/rtl/dpp_fft_delay_pair.sv $(FFT_DELAY_PAIR_FAULT)/rtl/dpp_fft_delay_pair.sv \
		> $(FFT_DELAY_PAIR_FAULT)/fault.diff; \
		grep -q "^+.*out_word    <= !phase ? read_pair\[63:32\]" $(FFT_DELAY_PAIR_FAULT)/fault.diff \
		|| { echo "fft-delay-pair-proof fault: the output select was not found"; exit 1; }
	FFT_DELAY_PAIR_PROOF_SRC=$(abspath $(MEM_SRC)) FFT_DELAY_PAIR_PROOF_TESTS=$(abspath $(FFT_DELAY_PAIR_PROOF_TESTS)) \
		FFT_DELAY_PAIR_PROOF_BUILD=$(abspath $(FFT_DELAY_PAIR_PROOF_DIR)) \
		$(PYTHON) $(MEM_SRC)/tests/fft_delay_proof/run_proofs.py \
		--sby $(FFT_DELAY_PAIR_PROOF_TESTS)/dpp_fft_delay_pair_proof.sby \
		--workdir $(FFT_DELAY_PAIR_PROOF_DIR) $(FFT_DELAY_PAIR_PROOF_TASKS)
