// Full-frame performance run

#include <algorithm>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vtsu_perf_top.h"
#include "Vtsu_perf_top__Dpi.h"
#include "svdpi.h"
#include "verilated.h"

namespace {

constexpr int FILL_BEATS = 12;
constexpr double CLOCK_HZ = 1.188e9;
constexpr double LAYER_SAMPLES_PER_SECOND = 3840.0 * 2160.0 * 120.0;
constexpr int LOOKAHEAD_BEAT_WAIT = 4;

struct Options {
  std::string order = "tiled";
  int tile = 16;
  int width = 3840;
  int height = 2160;
  int latency = 0;
  int band_x = 0;
  int band_y = 0;
  int band_width = 0;
  int band_height = 0;
  long idle_limit = 20000;
  std::string result;
};

struct Counts {
  uint64_t edge = 0;
  uint64_t offered = 0;
  uint64_t accepted = 0;
  uint64_t results = 0;
  uint64_t fills = 0;
  uint64_t beats = 0;
  uint64_t first_request_edge = 0;
  uint64_t last_result_edge = 0;
  uint64_t last_activity_edge = 0;
  uint64_t fill_busy_edges = 0;
  uint64_t first_beat_wait = 0;
  uint64_t back_to_back_fills = 0;
  uint64_t checksum = 0;
  uint64_t value_errors = 0;
  uint64_t errors = 0;
  int beat_wait = 0;
  int max_beat_wait = 0;
};

const char *plusarg(const char *name) {
  const char *value = Verilated::commandArgsPlusMatch(name);
  if (value[0] == '\0') return nullptr;
  return value + std::strlen(name) + 1;
}

Options parse_options() {
  Options options;
  if (const char *value = plusarg("order=")) options.order = value;
  if (const char *value = plusarg("tile=")) options.tile = std::atoi(value);
  if (const char *value = plusarg("width=")) options.width = std::atoi(value);
  if (const char *value = plusarg("height=")) options.height = std::atoi(value);
  if (const char *value = plusarg("latency=")) options.latency = std::atoi(value);
  if (const char *value = plusarg("band_x=")) options.band_x = std::atoi(value);
  if (const char *value = plusarg("band_y=")) options.band_y = std::atoi(value);
  if (const char *value = plusarg("band_width=")) options.band_width = std::atoi(value);
  if (const char *value = plusarg("band_height=")) options.band_height = std::atoi(value);
  if (const char *value = plusarg("idle_limit=")) options.idle_limit = std::atol(value);
  if (const char *value = plusarg("result=")) options.result = value;
  if (options.band_width == 0) options.band_width = options.width - options.band_x;
  if (options.band_height == 0) options.band_height = options.height - options.band_y;
  return options;
}

// Pixels of the band in traversal order: scan lines, or square tiles in rows
// with scan lines inside each tile. The tiles start at the band's top left
// corner, and tiles at its right and bottom edges are clipped.
class Traversal {
 public:
  explicit Traversal(const Options &options)
      : scan_(options.order == "scan"), tile_(options.tile), x0_(options.band_x), y0_(options.band_y),
        width_(options.band_width), height_(options.band_height) {}

  void next(int &x, int &y) {
    x = x0_ + tile_x_ + inner_x_;
    y = y0_ + tile_y_ + inner_y_;
    if (scan_) {
      if (++tile_x_ == width_) {
        tile_x_ = 0;
        tile_y_++;
      }
      return;
    }
    const int tile_width = std::min(tile_, width_ - tile_x_);
    const int tile_height = std::min(tile_, height_ - tile_y_);
    if (++inner_x_ < tile_width) return;
    inner_x_ = 0;
    if (++inner_y_ < tile_height) return;
    inner_y_ = 0;
    tile_x_ += tile_;
    if (tile_x_ < width_) return;
    tile_x_ = 0;
    tile_y_ += tile_;
  }

 private:
  bool scan_;
  int tile_;
  int x0_;
  int y0_;
  int width_;
  int height_;
  int tile_x_ = 0;
  int tile_y_ = 0;
  int inner_x_ = 0;
  int inner_y_ = 0;
};

void set_bits(VlWide<4> &word, int lsb, int width, uint64_t value) {
  for (int bit = 0; bit < width; bit++) {
    const int position = lsb + bit;
    const uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1) word[position / 32] |= mask;
    else word[position / 32] &= ~mask;
  }
}

// Isotropic level-0 sample of texture 0 at the texel centre under pixel (x, y).
// The address stage has already taken off the half texel, so u = 256 x exactly.
void request_word(VlWide<4> &word, int x, int y, uint64_t index) {
  for (int part = 0; part < 4; part++) word[part] = 0;
  set_bits(word, 0, 21, static_cast<uint64_t>(x) << 8);
  set_bits(word, 21, 21, static_cast<uint64_t>(y) << 8);
  set_bits(word, 81, 16, index & 0xFFFF);
}

// Texture 0 as the reference model holds it
void beat_data(VlWide<8> &data, uint32_t line, int beat) {
  svBitVecVal line_bits[1] = {line};
  svBitVecVal bits[8];
  perf_fill_beat(line_bits, beat, bits);
  for (int part = 0; part < 8; part++) data[part] = bits[part];
}

uint64_t expected_rgb(const VlWide<4> &word) {
  svBitVecVal word_bits[4] = {word[0], word[1], word[2], word[3]};
  svBitVecVal rgb[2];
  perf_expected_rgb(word_bits, rgb);
  return rgb[0] | (static_cast<uint64_t>(rgb[1] & 0xF) << 32);
}

class Bench {
 public:
  Bench(VerilatedContext *context, const Options &options)
      : context_(context), options_(options), top_(new Vtsu_perf_top{context}) {}

  ~Bench() { top_->final(); }

  int run();

 private:
  void edge();
  void reset();
  bool axi_read(uint32_t address, uint32_t &data);
  void drive_fill();
  bool stream();
  bool report(uint64_t samples, int lanes, const uint32_t *registers, bool pass);
  std::string derivative() const;

  VerilatedContext *context_;
  Options options_;
  std::unique_ptr<Vtsu_perf_top> top_;
  Counts counts_;
  bool lookahead_ = false;
  std::deque<uint32_t> in_flight_;

  // fill side state
  bool fill_pending_ = false;
  int fill_wait_ = 0;
  int fill_beat_ = 0;
  uint32_t fill_line_ = 0;
  uint64_t fill_request_edge_ = 0;
  bool fill_first_beat_ = false;
  uint64_t accepted_at_last_beat_ = UINT64_MAX;
  int fill_data_beat_ = -1;
};

// Settle the inputs with the clock low, then take one rising edge. clk_axi
// toggles at every clk_core rising edge, as in the system.
void Bench::edge() {
  top_->clk_core = 0;
  top_->eval();
  context_->timeInc(1);
  top_->clk_core = 1;
  top_->clk_axi = !top_->clk_axi;
  top_->eval();
  context_->timeInc(1);
  counts_.edge++;
}

void Bench::reset() {
  top_->clk_core = 0;
  top_->clk_axi = 0;
  top_->rst_core_n = 0;
  top_->rst_axi_n = 0;
  top_->scan_mode = 0;
  top_->scan_en = 0;
  top_->scan_in = 0;
  top_->req_valid = 0;
  top_->fill_req_ready = 0;
  top_->fill_valid = 0;
  top_->res_ready = 1;
  top_->axi_awvalid = 0;
  top_->axi_wvalid = 0;
  top_->axi_bready = 1;
  top_->axi_arvalid = 0;
  top_->axi_rready = 1;
  for (int cycle = 0; cycle < 16; cycle++) edge();
  top_->rst_core_n = 1;
  top_->rst_axi_n = 1;
  for (int cycle = 0; cycle < 8; cycle++) edge();
}

// Read one register. Transfers happen only at the clk_core edges that are
// also clk_axi rising edges, so ARVALID is raised and lowered only there.
bool Bench::axi_read(uint32_t address, uint32_t &data) {
  while (top_->clk_axi) edge();
  top_->axi_araddr = address;
  top_->axi_arvalid = 1;
  bool address_done = false;
  for (int cycle = 0; cycle < 200; cycle++) {
    const bool axi_edge = !top_->clk_axi;
    const bool ar_transfer = axi_edge && top_->axi_arvalid && top_->axi_arready;
    const bool r_transfer = axi_edge && top_->axi_rvalid && top_->axi_rready;
    if (r_transfer) data = top_->axi_rdata;
    edge();
    if (ar_transfer) {
      address_done = true;
      top_->axi_arvalid = 0;
      top_->axi_araddr = 0;
    }
    if (r_transfer && address_done) return true;
  }
  return false;
}

// The L1 model takes every fill request at once and raises fill_valid for the
// first beat after latency cycles, then offers the beats back to back.
void Bench::drive_fill() {
  top_->fill_req_ready = 1;
  if (fill_pending_ && fill_wait_ > 0) {
    fill_wait_--;
    top_->fill_valid = 0;
    return;
  }
  top_->fill_valid = fill_pending_;
  if (fill_pending_ && fill_data_beat_ != fill_beat_) {
    VlWide<8> data;
    beat_data(data, fill_line_, fill_beat_);
    top_->fill_data = data;
    fill_data_beat_ = fill_beat_;
  }
}

bool Bench::stream() {
  const uint64_t samples = static_cast<uint64_t>(options_.band_width) * options_.band_height;
  const uint64_t progress_step = samples / 16;
  uint64_t next_progress = progress_step;
  VlWide<4> word;
  Traversal traversal(options_);
  std::vector<uint8_t> visited(samples, 0);

  counts_.last_activity_edge = counts_.edge;
  while (counts_.results < samples) {
    if (counts_.offered == counts_.accepted && counts_.accepted < samples) {
      int x = 0;
      int y = 0;
      traversal.next(x, y);
      if (x < 0 || y < 0 || x >= options_.width || y >= options_.height ||
          x < options_.band_x || y < options_.band_y || x >= options_.band_x + options_.band_width ||
          y >= options_.band_y + options_.band_height ||
          visited[static_cast<uint64_t>(y - options_.band_y) * options_.band_width + (x - options_.band_x)]++) {
        std::printf("perf: ERROR traversal gives pixel (%d, %d) twice or outside the band\n", x, y);
        return false;
      }
      request_word(word, x, y, counts_.accepted);
      in_flight_.push_back(static_cast<uint32_t>(y) << 16 | static_cast<uint32_t>(x));
      top_->req_data = word;
      counts_.offered++;
    }
    top_->req_valid = counts_.offered > counts_.accepted;
    top_->res_ready = 1;
    drive_fill();

    // handshakes at the coming edge
    const bool request_transfer = top_->req_valid && top_->req_ready;
    const bool result_transfer = top_->res_valid && top_->res_ready;
    const bool fill_request_transfer = top_->fill_req_valid && top_->fill_req_ready;
    const bool beat_transfer = top_->fill_valid && top_->fill_ready;
    const uint32_t result_tag = top_->res_tag;
    const uint64_t result_rgb = top_->res_rgb;
    const uint32_t fill_request_line = top_->fill_req_line;
    const bool beat_waits = top_->fill_valid && !top_->fill_ready;

    edge();

    counts_.beat_wait = beat_waits ? counts_.beat_wait + 1 : 0;
    if (counts_.beat_wait > counts_.max_beat_wait) {
      counts_.max_beat_wait = counts_.beat_wait;
      if (lookahead_ && counts_.beat_wait > LOOKAHEAD_BEAT_WAIT) {
        counts_.errors++;
        std::printf("perf: ERROR fill_valid high with fill_ready low for %d cycles at edge %" PRIu64 "\n",
                    counts_.beat_wait, counts_.edge);
      }
    }

    if (fill_pending_) counts_.fill_busy_edges++;
    if (request_transfer) {
      if (counts_.accepted == 0) counts_.first_request_edge = counts_.edge;
      counts_.accepted++;
      counts_.last_activity_edge = counts_.edge;
    }
    if (result_transfer) {
      const uint32_t expected = counts_.results & 0xFFFF;
      if (result_tag != expected) {
        counts_.errors++;
        if (counts_.errors <= 10) {
          std::printf("perf: ERROR result %" PRIu64 " has tag %u, expected %u\n", counts_.results, result_tag,
                      expected);
        }
      }
      if (in_flight_.empty()) {
        counts_.errors++;
        std::printf("perf: ERROR result %" PRIu64 " with no request in flight\n", counts_.results);
      } else {
        const uint32_t pixel = in_flight_.front();
        in_flight_.pop_front();
        VlWide<4> sent;
        request_word(sent, pixel & 0xFFFF, pixel >> 16, counts_.results);
        const uint64_t expected = expected_rgb(sent);
        if (result_rgb != expected) {
          counts_.value_errors++;
          counts_.errors++;
          if (counts_.value_errors <= 10) {
            std::printf("perf: ERROR result %" PRIu64 " at pixel (%u, %u) is %09" PRIx64 ", the reference model "
                        "gives %09" PRIx64 "\n", counts_.results, pixel & 0xFFFF, pixel >> 16, result_rgb, expected);
          }
        }
      }
      counts_.checksum = (counts_.checksum * 0x100000001B3ull) ^ result_rgb;
      counts_.results++;
      counts_.last_result_edge = counts_.edge;
      counts_.last_activity_edge = counts_.edge;
    }
    if (beat_transfer) {
      if (!fill_pending_) {
        counts_.errors++;
        std::printf("perf: ERROR beat taken with no fill outstanding at edge %" PRIu64 "\n", counts_.edge);
      }
      if (fill_first_beat_) {
        counts_.first_beat_wait += counts_.edge - fill_request_edge_;
        fill_first_beat_ = false;
      }
      counts_.beats++;
      fill_beat_++;
      if (fill_beat_ == FILL_BEATS) {
        fill_pending_ = false;
        accepted_at_last_beat_ = counts_.accepted;
      }
    }
    if (fill_request_transfer) {
      if (fill_pending_) {
        counts_.errors++;
        std::printf("perf: ERROR second fill request at edge %" PRIu64 "\n", counts_.edge);
      }
      fill_pending_ = true;
      fill_wait_ = options_.latency;
      fill_beat_ = 0;
      fill_data_beat_ = -1;
      fill_line_ = fill_request_line;
      fill_request_edge_ = counts_.edge;
      fill_first_beat_ = true;
      counts_.fills++;
      if (counts_.accepted == accepted_at_last_beat_ && counts_.accepted < samples) counts_.back_to_back_fills++;
    }

    if (counts_.results >= next_progress && next_progress <= samples) {
      std::printf("perf: %3" PRIu64 "%% of the results, edge %" PRIu64 ", %" PRIu64 " fills\n",
                  100 * counts_.results / samples, counts_.edge, counts_.fills);
      std::fflush(stdout);
      next_progress += progress_step;
    }
    if (counts_.errors > 10) return false;
    if (counts_.edge - counts_.last_activity_edge > static_cast<uint64_t>(options_.idle_limit)) {
      std::printf("perf: ERROR no request or result for %ld cycles at edge %" PRIu64 "\n", options_.idle_limit,
                  counts_.edge);
      counts_.errors++;
      return false;
    }
  }

  // The block must accept nothing more and return nothing more.
  top_->req_valid = 0;
  for (int cycle = 0; cycle < 64; cycle++) {
    drive_fill();
    if (top_->res_valid) {
      counts_.errors++;
      std::printf("perf: ERROR result beyond the last request, tag %u\n", static_cast<unsigned>(top_->res_tag));
      return false;
    }
    if (top_->fill_req_valid) {
      counts_.errors++;
      std::printf("perf: ERROR fill request after the last result\n");
      return false;
    }
    edge();
  }
  return true;
}

std::string Bench::derivative() const {
  if (lookahead_) return "tsu_l4p";
  return top_->lanes == 4 ? "tsu_l4" : "b0";
}

// One line of key=value pairs, printed and written to the result file
bool Bench::report(uint64_t samples, int lanes, const uint32_t *registers, bool pass) {
  const uint64_t cycles = counts_.last_result_edge - counts_.first_request_edge;
  const double rate = cycles ? CLOCK_HZ * counts_.results / cycles : 0.0;
  const double hit_cycles = 4.0 * samples / lanes;
  const double fills = static_cast<double>(counts_.fills);
  const double loss_per_fill = fills > 0 ? (cycles - hit_cycles) / fills : 0.0;
  const double busy_per_fill = fills > 0 ? counts_.fill_busy_edges / fills : 0.0;
  const double first_beat = fills > 0 ? counts_.first_beat_wait / fills : 0.0;
  const std::string order = options_.order == "scan" ? "scan" : "tiled" + std::to_string(options_.tile);

  char line[1536];
  std::snprintf(line, sizeof line,
                "PERF derivative=%s order=%s lanes=%d latency=%d width=%d height=%d band_x=%d band_y=%d"
                " band_width=%d band_height=%d samples=%" PRIu64 " accepted=%" PRIu64
                " results=%" PRIu64 " fills=%" PRIu64 " back_to_back_fills=%" PRIu64 " beats=%" PRIu64
                " cycles=%" PRIu64 " hit_cycles=%.0f loss_per_fill=%.3f fill_busy_per_fill=%.3f"
                " first_beat_per_fill=%.3f count_samples=%u count_probes=%u count_misses=%u count_stalls=%u"
                " status=0x%x max_beat_wait=%d value_errors=%" PRIu64 " rate=%.0f layer_pct=%.3f checksum=%016" PRIx64
                " verdict=%s",
                derivative().c_str(), order.c_str(), lanes, options_.latency, options_.width, options_.height,
                options_.band_x, options_.band_y, options_.band_width, options_.band_height, samples, counts_.accepted,
                counts_.results, counts_.fills, counts_.back_to_back_fills, counts_.beats, cycles, hit_cycles,
                loss_per_fill, busy_per_fill, first_beat, registers[0], registers[1], registers[2], registers[3],
                registers[4], counts_.max_beat_wait, counts_.value_errors, rate,
                100.0 * rate / LAYER_SAMPLES_PER_SECOND, counts_.checksum, pass ? "PASS" : "FAIL");
  std::printf("%s\n", line);
  if (options_.result.empty()) return true;
  FILE *file = std::fopen(options_.result.c_str(), "w");
  if (!file || std::fprintf(file, "%s\n", line) < 0 || std::fclose(file) != 0) {
    std::printf("perf: ERROR cannot write %s\n", options_.result.c_str());
    return false;
  }
  return true;
}

int Bench::run() {
  const uint64_t samples = static_cast<uint64_t>(options_.band_width) * options_.band_height;
  const std::string order = options_.order;
  if (order != "scan" && order != "tiled") {
    std::printf("perf: ERROR unknown order %s\n", order.c_str());
    std::printf("PERF FAIL\n");
    return 1;
  }
  if (order == "tiled" && (options_.tile <= 0 || options_.tile > 8192)) {
    std::printf("perf: ERROR bad tile size %d\n", options_.tile);
    std::printf("PERF FAIL\n");
    return 1;
  }
  if (options_.width <= 0 || options_.height <= 0 || options_.width > 8192 || options_.height > 8192 ||
      options_.latency < 0 || options_.band_x < 0 || options_.band_y < 0 || options_.band_width <= 0 ||
      options_.band_height <= 0 || options_.band_x + options_.band_width > options_.width ||
      options_.band_y + options_.band_height > options_.height) {
    std::printf("perf: ERROR bad frame, band or latency\n");
    std::printf("PERF FAIL\n");
    return 1;
  }
  svSetScope(svGetScopeFromName("TOP.tsu_perf_top"));
  reset();
  const int lanes = top_->lanes;
  lookahead_ = top_->lookahead;
  if (lanes < 2 || lanes > 4) {
    std::printf("perf: ERROR the model reports %d lanes\n", lanes);
    std::printf("PERF FAIL\n");
    return 1;
  }
  std::printf("perf: %s, %s order, band of %d x %d samples at (%d, %d) in the %d x %d frame, %d lanes, "
              "L1 latency %d cycles\n",
              derivative().c_str(), order == "scan" ? "scan-line" : ("tiled " + std::to_string(options_.tile)).c_str(),
              options_.band_width, options_.band_height, options_.band_x, options_.band_y, options_.width,
              options_.height, lanes, options_.latency);
  std::fflush(stdout);
  bool pass = stream();

  // counters and status after the frame
  const uint32_t addresses[5] = {0x010, 0x014, 0x018, 0x01C, 0x004};
  uint32_t registers[5] = {0, 0, 0, 0, 0};
  for (int index = 0; index < 5; index++) {
    if (!axi_read(addresses[index], registers[index])) {
      std::printf("perf: ERROR no read data for register 0x%03x\n", addresses[index]);
      pass = false;
    }
  }

  // every count must agree
  auto expect = [&pass](const char *what, uint64_t got, uint64_t want) {
    if (got != want) {
      std::printf("perf: ERROR %s is %" PRIu64 ", expected %" PRIu64 "\n", what, got, want);
      pass = false;
    }
  };
  expect("requests accepted", counts_.accepted, samples);
  expect("results", counts_.results, samples);
  expect("fill beats", counts_.beats, counts_.fills * FILL_BEATS);
  expect("COUNT_SAMPLES", registers[0], samples & 0xFFFFFFFFu);
  expect("COUNT_PROBES", registers[1], samples & 0xFFFFFFFFu);
  expect("COUNT_MISSES", registers[2], counts_.fills & 0xFFFFFFFFu);
  expect("STATUS.IDLE", registers[4] & 1, 1);
  if (fill_pending_) {
    std::printf("perf: ERROR a fill is still outstanding\n");
    pass = false;
  }
  if (counts_.errors) pass = false;

  if (!report(samples, lanes, registers, pass)) pass = false;
  std::printf("PERF %s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}

}  // namespace

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->threads(1);
  const Options options = parse_options();
  int status = 1;
  {
    Bench bench(context.get(), options);
    status = bench.run();
  }
  return status;
}
