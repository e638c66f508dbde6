// ============================================================================
// tmc_model.h : bit-exact model of the track-to-muon correlator
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <vector>

#include "tmc_params.h"

namespace tmc {

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------

constexpr int STATIONS        = 4;
constexpr int LANES           = 12;
constexpr int SLOTS           = STATIONS * STUBS_PER_STATION;
constexpr int CROSSING_CYCLES = 26;
constexpr int TRACKS          = 24;
constexpr int OUTPUT_SLOTS    = 24;
constexpr int LINKS           = 4;
constexpr int STUB_WORDS      = 2 * LINKS;
constexpr int TABLE_WORDS     = 256;
constexpr int IDLE_CYCLES     = 96;
constexpr uint32_t ID_VALUE   = 0x544D4331u;

static_assert(STUBS_PER_STATION >= 2 && STUBS_PER_STATION <= 4, "STUBS_PER_STATION out of range");
static_assert(LATENCY >= CROSSING_CYCLES, "muons would leave before the crossing ends");

// ----------------------------------------------------------------------------
// Register addresses
// ----------------------------------------------------------------------------

enum Register : unsigned {
  REG_ID           = 0x00,
  REG_CTRL         = 0x01,
  REG_STATUS       = 0x02,
  REG_DROP_COUNT   = 0x03,
  REG_FRAME_ERRORS = 0x04,
  REG_STUB_SLOTS   = 0x08,
  REG_TABLE_DATA   = 0x10,
  REG_TABLE_WRITE  = 0x14,
  REG_TABLE_READ   = 0x15,
  REG_TABLE_RDATA  = 0x18,
  REG_KPHI         = 0x20,
  REG_KETA         = 0x24,
  REG_QMIN         = 0x28,
  REG_TQMIN        = 0x29,
  REG_LANE_CENTER  = 0x30,
  REG_ACCEPT_LO    = 0x40,
  REG_ACCEPT_WIDTH = 0x50,
};

constexpr unsigned STATUS_IDLE    = 1u << 0;
constexpr unsigned STATUS_LOCKED  = 1u << 1;
constexpr unsigned STATUS_REFUSED = 1u << 2;

// ----------------------------------------------------------------------------
// Arithmetic
// ----------------------------------------------------------------------------

int64_t sign_extend(uint64_t value, int bits);
int64_t shift_right(int64_t value, int bits);
int64_t sat_s(int64_t value, int bits);
int64_t sat_u(int64_t value, int bits);
int64_t clamp(int64_t value, int64_t low, int64_t high);
int wrap14(int64_t value);
unsigned wrap_u14(int64_t value);

// ----------------------------------------------------------------------------
// Word formats
// ----------------------------------------------------------------------------

using TrackWord  = std::array<uint32_t, 3>;
using WindowWord = std::array<uint32_t, STATIONS>;

struct Track {
  int      curv  = 0;
  unsigned pt    = 0;
  unsigned phi   = 0;
  int      eta   = 0;
  int      z0    = 0;
  unsigned tq    = 0;
  unsigned index = 0;
};

struct Stub {
  unsigned phi = 0;
  int      eta = 0;
};

struct Window {
  int      off    = 0;
  unsigned hw_phi = 0;
  unsigned hw_eta = 0;
  unsigned rsig   = 0;
};

struct Muon {
  unsigned pt      = 0;
  unsigned phi     = 0;
  int      eta     = 0;
  unsigned charge  = 0;
  unsigned quality = 0;
  unsigned iso     = 0;
  unsigned lane    = 0;
  unsigned index   = 0;
};

Track decode_track(const TrackWord& word);
TrackWord encode_track(const Track& track, uint32_t reserved = 0);
Stub decode_stub(uint64_t word);
uint64_t encode_stub(const Stub& stub, uint64_t reserved = 0);
Window decode_window(const WindowWord& word, int station);
uint32_t encode_window(const Window& window);
uint64_t encode_muon(const Muon& muon);
Muon decode_muon(uint64_t word);
unsigned window_address(const Track& track);

// ----------------------------------------------------------------------------
// Parameters
// ----------------------------------------------------------------------------

// Raw register contents, masked to their widths.
struct Config {
  std::array<unsigned, STATIONS> kphi{};
  std::array<unsigned, STATIONS> keta{};
  unsigned qmin  = 0;
  unsigned tqmin = 0;
  std::array<unsigned, LANES> lane_center{};
  std::array<unsigned, LANES> accept_lo{};
  std::array<unsigned, LANES> accept_width{};
};

using WindowTable = std::array<WindowWord, TABLE_WORDS>;

bool accepts(const Config& config, int lane, unsigned phi);
int local_phi(const Config& config, int lane, unsigned phi);

// ----------------------------------------------------------------------------
// Track processing
// ----------------------------------------------------------------------------

struct Prediction {
  int phi = 0;
  int eta = 0;
};

struct Comparison {
  unsigned adphi     = 0;
  unsigned adeta     = 0;
  bool     in_window = false;
  unsigned cost      = 0;
};

Prediction predict(const Config& config, const Window& window, int station, int phi_local, const Track& track);
Comparison compare(const Window& window, const Prediction& prediction, int stub_phi_local, int stub_eta);

struct HeldStub {
  int      phi_local = 0;
  int      eta       = 0;
  unsigned id        = 0;
};

// Stub identifier: word in bit 5, arrival cycle in bits 4:0.
inline unsigned stub_id(int cycle, int word) { return (unsigned(word) << 5) | unsigned(cycle); }

struct Bank {
  std::array<std::vector<HeldStub>, STATIONS> station;
};

struct CrossingInput {
  std::array<std::array<bool, TRACKS>, LANES>  taken{};
  std::array<std::array<Track, TRACKS>, LANES> track{};
  std::array<Bank, LANES>                      bank;
};

struct TrackResult {
  bool     taken     = false;
  int      phi_local = 0;
  std::array<bool, STATIONS>     matched{};
  std::array<int, STATIONS>      best{};
  std::array<unsigned, STATIONS> term{};
  unsigned quality   = 0;
  bool     candidate = false;
  bool     owns_all  = false;
  bool     cancelled = false;
  bool     survivor  = false;
  unsigned iso       = 0;
  int      slot      = -1;
};

struct Steal {
  int      lane    = 0;
  int      station = 0;
  int      winner  = 0;
  int      loser   = 0;
  unsigned quality = 0;
};

struct Duplicate {
  int      station        = 0;
  unsigned id             = 0;
  int      kept_lane      = 0;
  int      kept_track     = 0;
  unsigned kept_quality   = 0;
  int      cancel_lane    = 0;
  int      cancel_track   = 0;
  unsigned cancel_quality = 0;
};

struct CrossingResult {
  std::array<std::array<TrackResult, TRACKS>, LANES> track{};
  std::array<int, LANES> lane_survivors{};
  std::array<int, LANES> first{};
  std::vector<Steal>     steals;
  std::vector<Duplicate> duplicates;
  int survivors_before_dedup = 0;
  int survivors              = 0;
  int cancelled              = 0;
  std::array<bool, OUTPUT_SLOTS>     slot_valid{};
  std::array<uint64_t, OUTPUT_SLOTS> slot_word{};
  std::array<int, OUTPUT_SLOTS>      slot_lane{};
  std::array<int, OUTPUT_SLOTS>      slot_track{};
};

CrossingResult process_crossing(const Config& config, const WindowTable& table, const CrossingInput& input);

// ----------------------------------------------------------------------------
// Block at the ports
// ----------------------------------------------------------------------------

struct PortInput {
  bool     trk_sof   = false;
  uint16_t trk_valid = 0;
  uint8_t  stb_valid = 0;
  std::array<TrackWord, LANES>     trk_data{};
  std::array<uint64_t, STUB_WORDS> stb_data{};
};

struct PortOutput {
  bool     mu_valid = false;
  uint64_t mu_data  = 0;
};

struct CrossingRecord {
  int64_t        start         = 0;
  bool           sends         = false;
  int            stubs_dropped = 0;
  CrossingInput  input;
  CrossingResult result;
};

class Model {
public:
  Model();

  void reset();
  void write(unsigned address, uint32_t data);
  uint32_t read(unsigned address);
  PortOutput step(const PortInput& in);

  int64_t cycle() const { return cycle_; }
  bool locked() const { return locked_; }
  const Config& config() const { return config_; }
  const WindowTable& table() const { return table_; }
  const std::vector<CrossingRecord>& crossings() const { return crossings_; }

private:
  bool idle() const { return idle_count_ >= IDLE_CYCLES; }
  void finish_crossing();

  WindowTable table_{};
  Config config_;
  bool run_ = false;
  bool run_effective_ = false;
  bool refused_ = false;
  unsigned drop_count_ = 0;
  unsigned frame_errors_ = 0;
  WindowWord table_data_{};
  WindowWord table_rdata_{};
  int idle_count_ = 0;

  int64_t cycle_ = 0;
  bool locked_ = false;
  int next_phase_ = 0;
  bool first_crossing_ = true;
  std::array<Bank, LANES> fill_;
  int fill_dropped_ = 0;
  CrossingRecord current_;
  bool current_open_ = false;
  std::vector<CrossingRecord> crossings_;
  std::map<int64_t, uint64_t> pending_;
};

}  // namespace tmc
