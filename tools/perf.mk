# Simulator commands of the full-frame performance runs

# Build the compiled two-state model with its harness: $(1) build folder, $(2) lane count, $(3) file list
PERF_BUILD = $(SIM_VERILATE) --cc --exe --build -O3 --x-assign fast --x-initial fast --assert -Wno-fatal \
  --threads 1 -j $(PERF_BUILD_JOBS) --top-module tsu_perf_top +define+TSU_LANES=$(2) -Mdir $(1) -o tsu_perf -f $(3)

# Run a built model: $(1) the model, $(2) its plusargs
PERF_RUN = $(1) $(2)
