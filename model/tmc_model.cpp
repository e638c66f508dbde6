// ============================================================================
// tmc_model.cpp : bit-exact model of the track-to-muon correlator
// ============================================================================

#include "tmc_model.h"

#include <algorithm>
#include <cstdlib>

namespace tmc {

// ----------------------------------------------------------------------------
// Arithmetic
// ----------------------------------------------------------------------------

int64_t sign_extend(uint64_t value, int bits) {
  const uint64_t mask = (uint64_t(1) << bits) - 1;
  const uint64_t sign = uint64_t(1) << (bits - 1);
  value &= mask;
  return (value & sign) ? int64_t(value) - int64_t(mask) - 1 : int64_t(value);
}

// Floor division by 2^bits, written out so that it does not depend on how
// the compiler shifts negative values.
int64_t shift_right(int64_t value, int bits) {
  if (value >= 0)
    return value >> bits;
  return -(((-value) - 1) >> bits) - 1;
}

int64_t sat_s(int64_t value, int bits) {
  const int64_t high = (int64_t(1) << (bits - 1)) - 1;
  return clamp(value, -high - 1, high);
}

int64_t sat_u(int64_t value, int bits) {
  return clamp(value, 0, (int64_t(1) << bits) - 1);
}

int64_t clamp(int64_t value, int64_t low, int64_t high) {
  return value < low ? low : (value > high ? high : value);
}

int wrap14(int64_t value) {
  return int(sign_extend(uint64_t(value) & 0x3FFF, 14));
}

unsigned wrap_u14(int64_t value) {
  return unsigned(uint64_t(value) & 0x3FFF);
}

// ----------------------------------------------------------------------------
// Word formats
// ----------------------------------------------------------------------------

Track decode_track(const TrackWord& word) {
  Track track;
  track.curv  = int(sign_extend(word[0] & 0xFFFF, 16));
  track.pt    = word[0] >> 16;
  track.phi   = word[1] & 0x3FFF;
  track.eta   = int(sign_extend((word[1] >> 16) & 0xFFF, 12));
  track.z0    = int(sign_extend(word[2] & 0x3FF, 10));
  track.tq    = (word[2] >> 16) & 0xFF;
  track.index = word[2] >> 24;
  return track;
}

// Reserved bits 47:46, 63:60 and 79:74 take the low 12 bits of reserved.
TrackWord encode_track(const Track& track, uint32_t reserved) {
  TrackWord word{};
  word[0] = (uint32_t(track.curv) & 0xFFFF) | ((track.pt & 0xFFFF) << 16);
  word[1] = (track.phi & 0x3FFF) | ((reserved & 0x3) << 14) |
            ((uint32_t(track.eta) & 0xFFF) << 16) | (((reserved >> 2) & 0xF) << 28);
  word[2] = (uint32_t(track.z0) & 0x3FF) | (((reserved >> 6) & 0x3F) << 10) |
            ((track.tq & 0xFF) << 16) | ((track.index & 0xFF) << 24);
  return word;
}

Stub decode_stub(uint64_t word) {
  Stub stub;
  stub.phi = unsigned(word & 0x3FFF);
  stub.eta = int(sign_extend((word >> 14) & 0xFFF, 12));
  return stub;
}

uint64_t encode_stub(const Stub& stub, uint64_t reserved) {
  return (uint64_t(stub.phi) & 0x3FFF) | ((uint64_t(uint32_t(stub.eta)) & 0xFFF) << 14) |
         ((reserved & ((uint64_t(1) << 38) - 1)) << 26);
}

Window decode_window(const WindowWord& word, int station) {
  const uint32_t field = word[station];
  Window window;
  window.off    = int(sign_extend(field & 0xFFF, 12));
  window.hw_phi = (field >> 12) & 0xFF;
  window.hw_eta = (field >> 20) & 0x3F;
  window.rsig   = (field >> 26) & 0x3F;
  return window;
}

uint32_t encode_window(const Window& window) {
  return (uint32_t(window.off) & 0xFFF) | ((window.hw_phi & 0xFF) << 12) |
         ((window.hw_eta & 0x3F) << 20) | ((window.rsig & 0x3F) << 26);
}

uint64_t encode_muon(const Muon& muon) {
  return (uint64_t(muon.pt & 0x3FF)) | (uint64_t(muon.phi & 0x3FFF) << 10) |
         (uint64_t(uint32_t(muon.eta) & 0xFFF) << 24) | (uint64_t(muon.charge & 1) << 36) |
         (uint64_t(muon.quality & 0x1FF) << 37) | (uint64_t(muon.iso & 0x3F) << 46) |
         (uint64_t(muon.lane & 0xF) << 52) | (uint64_t(muon.index & 0xFF) << 56);
}

Muon decode_muon(uint64_t word) {
  Muon muon;
  muon.pt      = unsigned(word & 0x3FF);
  muon.phi     = unsigned((word >> 10) & 0x3FFF);
  muon.eta     = int(sign_extend((word >> 24) & 0xFFF, 12));
  muon.charge  = unsigned((word >> 36) & 1);
  muon.quality = unsigned((word >> 37) & 0x1FF);
  muon.iso     = unsigned((word >> 46) & 0x3F);
  muon.lane    = unsigned((word >> 52) & 0xF);
  muon.index   = unsigned((word >> 56) & 0xFF);
  return muon;
}

unsigned window_address(const Track& track) {
  return (((unsigned(track.curv) >> 12) & 0xF) << 4) | ((unsigned(track.eta) >> 8) & 0xF);
}

// ----------------------------------------------------------------------------
// Lane geometry
// ----------------------------------------------------------------------------

bool accepts(const Config& config, int lane, unsigned phi) {
  return wrap_u14(int64_t(phi) - int64_t(config.accept_lo[lane])) <= config.accept_width[lane];
}

int local_phi(const Config& config, int lane, unsigned phi) {
  return wrap14(int64_t(phi) - int64_t(config.lane_center[lane]));
}

// ----------------------------------------------------------------------------
// Propagation and comparison
// ----------------------------------------------------------------------------

Prediction predict(const Config& config, const Window& window, int station, int phi_local, const Track& track) {
  const int64_t kphi = sign_extend(config.kphi[station], 10);
  const int64_t keta = sign_extend(config.keta[station], 10);

  const int64_t bend  = shift_right(int64_t(track.curv) * kphi, 8);
  const int64_t zterm = shift_right(int64_t(track.z0) * keta, 6);

  Prediction prediction;
  prediction.phi = int(sat_s(int64_t(phi_local) + bend + window.off, 16));
  prediction.eta = int(sat_s(int64_t(track.eta) + zterm, 12));
  return prediction;
}

Comparison compare(const Window& window, const Prediction& prediction, int stub_phi_local, int stub_eta) {
  Comparison result;
  result.adphi     = unsigned(sat_u(std::llabs(int64_t(stub_phi_local) - prediction.phi), 9));
  result.adeta     = unsigned(sat_u(std::llabs(int64_t(stub_eta) - prediction.eta), 7));
  result.in_window = result.adphi <= window.hw_phi && result.adeta <= window.hw_eta;
  result.cost      = unsigned(sat_u((int64_t(result.adphi) * window.rsig) >> 5, 8));
  return result;
}

// ----------------------------------------------------------------------------
// One crossing
// ----------------------------------------------------------------------------

namespace {

constexpr int MAP_COLUMNS = 4;
constexpr int MAP_ROWS    = 8;

struct Owner {
  int      track   = -1;
  unsigned quality = 0;
};

using OwnerTable = std::array<std::array<Owner, STUBS_PER_STATION>, STATIONS>;

int map_column(int phi_local) { return int(clamp(shift_right(phi_local, 9) + 2, 0, MAP_COLUMNS - 1)); }
int map_row(int eta) { return int(clamp(shift_right(eta, 7) + 4, 0, MAP_ROWS - 1)); }

}  // namespace

CrossingResult process_crossing(const Config& config, const WindowTable& table, const CrossingInput& input) {
  CrossingResult result;
  std::array<OwnerTable, LANES> owner{};

  for (int lane = 0; lane < LANES; ++lane) {
    const Bank& bank = input.bank[lane];
    std::array<std::array<unsigned, MAP_ROWS>, MAP_COLUMNS> map{};

    // Score every taken track
    for (int t = 0; t < TRACKS; ++t) {
      if (!input.taken[lane][t])
        continue;
      const Track& track = input.track[lane][t];
      TrackResult& entry = result.track[lane][t];
      entry.taken = true;
      entry.phi_local = local_phi(config, lane, track.phi);

      unsigned& bin = map[map_column(entry.phi_local)][map_row(track.eta)];
      bin = unsigned(sat_u(int64_t(bin) + (track.pt >> 8), 8));

      const WindowWord& word = table[window_address(track)];
      int64_t sum = 0;
      bool any = false;
      for (int s = 0; s < STATIONS; ++s) {
        const Window window = decode_window(word, s);
        const Prediction prediction = predict(config, window, s, entry.phi_local, track);
        int best = -1;
        unsigned best_cost = 0;
        for (int j = 0; j < int(bank.station[s].size()); ++j) {
          const HeldStub& stub = bank.station[s][j];
          const Comparison comparison = compare(window, prediction, stub.phi_local, stub.eta);
          if (comparison.in_window && (best < 0 || comparison.cost < best_cost)) {
            best = j;
            best_cost = comparison.cost;
          }
        }
        entry.matched[s] = best >= 0;
        entry.best[s] = best;
        entry.term[s] = entry.matched[s] ? 255 - best_cost : 0;
        sum += entry.term[s];
        any = any || entry.matched[s];
      }
      entry.quality = unsigned(sat_u(sum, 9));
      entry.candidate = any && entry.quality >= config.qmin && track.tq >= config.tqmin;
    }

    // Shared stubs in the lane
    for (int t = 0; t < TRACKS; ++t) {
      TrackResult& entry = result.track[lane][t];
      if (!entry.candidate)
        continue;
      for (int s = 0; s < STATIONS; ++s) {
        if (!entry.matched[s])
          continue;
        Owner& holder = owner[lane][s][entry.best[s]];
        if (holder.track >= 0 && holder.quality >= entry.quality)
          continue;
        if (holder.track >= 0)
          result.steals.push_back({lane, s, t, holder.track, entry.quality});
        holder.track = t;
        holder.quality = entry.quality;
      }
    }
    for (int t = 0; t < TRACKS; ++t) {
      TrackResult& entry = result.track[lane][t];
      if (!entry.candidate)
        continue;
      entry.owns_all = true;
      for (int s = 0; s < STATIONS; ++s)
        if (entry.matched[s] && owner[lane][s][entry.best[s]].track != t)
          entry.owns_all = false;
      if (entry.owns_all)
        ++result.survivors_before_dedup;
    }

    // Isolation sums, used by survivors only
    for (int t = 0; t < TRACKS; ++t) {
      TrackResult& entry = result.track[lane][t];
      if (!entry.taken)
        continue;
      const int column = map_column(entry.phi_local);
      const int row = map_row(input.track[lane][t].eta);
      int64_t sum = 0;
      for (int c = column - 1; c <= column + 1; ++c)
        for (int w = row - 1; w <= row + 1; ++w)
          if (c >= 0 && c < MAP_COLUMNS && w >= 0 && w < MAP_ROWS)
            sum += map[c][w];
      entry.iso = unsigned(std::min<int64_t>(63, sum - (input.track[lane][t].pt >> 8)));
    }
  }

  // Duplicates between adjacent lanes
  for (int lane = 0; lane < LANES; ++lane) {
    const int next = (lane + 1) % LANES;
    for (int s = 0; s < STATIONS; ++s) {
      const auto& here = input.bank[lane].station[s];
      const auto& there = input.bank[next].station[s];
      for (int i = 0; i < int(here.size()); ++i) {
        const Owner& low = owner[lane][s][i];
        if (low.track < 0 || !result.track[lane][low.track].owns_all)
          continue;
        for (int j = 0; j < int(there.size()); ++j) {
          const Owner& high = owner[next][s][j];
          if (high.track < 0 || !result.track[next][high.track].owns_all)
            continue;
          if (here[i].id != there[j].id)
            continue;
          Duplicate dup;
          dup.station = s;
          dup.id = here[i].id;
          const bool lower_loses = low.quality < high.quality;
          const Owner& kept = lower_loses ? high : low;
          const Owner& lost = lower_loses ? low : high;
          dup.kept_lane      = lower_loses ? next : lane;
          dup.kept_track     = kept.track;
          dup.kept_quality   = kept.quality;
          dup.cancel_lane    = lower_loses ? lane : next;
          dup.cancel_track   = lost.track;
          dup.cancel_quality = lost.quality;
          result.track[dup.cancel_lane][dup.cancel_track].cancelled = true;
          result.duplicates.push_back(dup);
        }
      }
    }
  }

  // Survivor counts and output slots
  int total = 0;
  for (int lane = 0; lane < LANES; ++lane) {
    int count = 0;
    for (int t = 0; t < TRACKS; ++t) {
      TrackResult& entry = result.track[lane][t];
      if (entry.cancelled)
        ++result.cancelled;
      entry.survivor = entry.owns_all && !entry.cancelled;
      if (entry.survivor)
        ++count;
    }
    result.lane_survivors[lane] = count;
    result.first[lane] = std::min(OUTPUT_SLOTS, total);
    total += count;

    int slot = result.first[lane];
    for (int t = 0; t < TRACKS && slot < OUTPUT_SLOTS; ++t) {
      TrackResult& entry = result.track[lane][t];
      if (!entry.survivor)
        continue;
      const Track& track = input.track[lane][t];
      Muon muon;
      muon.pt      = unsigned(std::min<unsigned>(1023, track.pt >> 6));
      muon.phi     = track.phi;
      muon.eta     = track.eta;
      muon.charge  = (unsigned(track.curv) >> 15) & 1;
      muon.quality = entry.quality;
      muon.iso     = entry.iso;
      muon.lane    = unsigned(lane);
      muon.index   = track.index;
      entry.slot = slot;
      result.slot_valid[slot] = true;
      result.slot_word[slot]  = encode_muon(muon);
      result.slot_lane[slot]  = lane;
      result.slot_track[slot] = t;
      ++slot;
    }
  }
  result.survivors = total;
  return result;
}

// ----------------------------------------------------------------------------
// Block at the ports
// ----------------------------------------------------------------------------

Model::Model() { reset(); }

// The window table survives a core reset.
void Model::reset() {
  config_ = Config();
  run_ = false;
  run_effective_ = false;
  refused_ = false;
  drop_count_ = 0;
  frame_errors_ = 0;
  table_data_ = {};
  table_rdata_ = {};
  idle_count_ = 0;
  cycle_ = 0;
  locked_ = false;
  next_phase_ = 0;
  first_crossing_ = true;
  fill_ = {};
  fill_dropped_ = 0;
  current_ = CrossingRecord();
  current_open_ = false;
  crossings_.clear();
  pending_.clear();
}

void Model::write(unsigned address, uint32_t data) {
  // Idle-only registers
  const bool idle_only =
      address == REG_TABLE_WRITE || address == REG_TABLE_READ ||
      (address >= REG_KPHI && address <= REG_TQMIN) ||
      (address >= REG_LANE_CENTER && address < REG_LANE_CENTER + LANES) ||
      (address >= REG_ACCEPT_LO && address < REG_ACCEPT_LO + LANES) ||
      (address >= REG_ACCEPT_WIDTH && address < REG_ACCEPT_WIDTH + LANES);
  if (idle_only && !idle()) {
    refused_ = true;
    return;
  }

  if (address == REG_CTRL) {
    run_ = data & 1;
  } else if (address == REG_STATUS) {
    if (data & STATUS_REFUSED)
      refused_ = false;
  } else if (address == REG_DROP_COUNT) {
    drop_count_ = 0;
  } else if (address == REG_FRAME_ERRORS) {
    frame_errors_ = 0;
  } else if (address >= REG_TABLE_DATA && address < REG_TABLE_DATA + STATIONS) {
    table_data_[address - REG_TABLE_DATA] = data;
  } else if (address == REG_TABLE_WRITE) {
    table_[data & 0xFF] = table_data_;
  } else if (address == REG_TABLE_READ) {
    table_rdata_ = table_[data & 0xFF];
  } else if (address >= REG_KPHI && address < REG_KPHI + STATIONS) {
    config_.kphi[address - REG_KPHI] = data & 0x3FF;
  } else if (address >= REG_KETA && address < REG_KETA + STATIONS) {
    config_.keta[address - REG_KETA] = data & 0x3FF;
  } else if (address == REG_QMIN) {
    config_.qmin = data & 0x1FF;
  } else if (address == REG_TQMIN) {
    config_.tqmin = data & 0xFF;
  } else if (address >= REG_LANE_CENTER && address < REG_LANE_CENTER + LANES) {
    config_.lane_center[address - REG_LANE_CENTER] = data & 0x3FFF;
  } else if (address >= REG_ACCEPT_LO && address < REG_ACCEPT_LO + LANES) {
    config_.accept_lo[address - REG_ACCEPT_LO] = data & 0x3FFF;
  } else if (address >= REG_ACCEPT_WIDTH && address < REG_ACCEPT_WIDTH + LANES) {
    config_.accept_width[address - REG_ACCEPT_WIDTH] = data & 0x3FFF;
  }
}

uint32_t Model::read(unsigned address) {
  if (address == REG_ID)
    return ID_VALUE;
  if (address == REG_CTRL)
    return run_ ? 1 : 0;
  if (address == REG_STATUS)
    return (idle() ? STATUS_IDLE : 0) | (locked_ ? STATUS_LOCKED : 0) | (refused_ ? STATUS_REFUSED : 0);
  if (address == REG_DROP_COUNT)
    return drop_count_;
  if (address == REG_FRAME_ERRORS)
    return frame_errors_;
  if (address == REG_STUB_SLOTS)
    return STUBS_PER_STATION;
  if (address >= REG_TABLE_DATA && address < REG_TABLE_DATA + STATIONS)
    return table_data_[address - REG_TABLE_DATA];
  if (address >= REG_TABLE_RDATA && address < REG_TABLE_RDATA + STATIONS)
    return table_rdata_[address - REG_TABLE_RDATA];
  if (address >= REG_KPHI && address < REG_KPHI + STATIONS)
    return config_.kphi[address - REG_KPHI];
  if (address >= REG_KETA && address < REG_KETA + STATIONS)
    return config_.keta[address - REG_KETA];
  if (address == REG_QMIN)
    return config_.qmin;
  if (address == REG_TQMIN)
    return config_.tqmin;
  if (address >= REG_LANE_CENTER && address < REG_LANE_CENTER + LANES)
    return config_.lane_center[address - REG_LANE_CENTER];
  if (address >= REG_ACCEPT_LO && address < REG_ACCEPT_LO + LANES)
    return config_.accept_lo[address - REG_ACCEPT_LO];
  if (address >= REG_ACCEPT_WIDTH && address < REG_ACCEPT_WIDTH + LANES)
    return config_.accept_width[address - REG_ACCEPT_WIDTH];
  return 0;
}

PortOutput Model::step(const PortInput& in) {
  PortOutput out;
  const auto due = pending_.find(cycle_);
  if (due != pending_.end()) {
    out.mu_valid = true;
    out.mu_data = due->second;
    pending_.erase(due);
  }

  // Frame and run control
  int phase = -1;
  if (locked_) {
    phase = next_phase_;
  } else if (in.trk_sof) {
    locked_ = true;
    phase = 0;
  }
  if (!locked_ || phase == 0)
    run_effective_ = run_;
  idle_count_ = run_effective_ ? 0 : std::min(idle_count_ + 1, IDLE_CYCLES);

  if (locked_ && in.trk_sof && phase != 0)
    frame_errors_ = std::min(frame_errors_ + 1, 0xFFFFu);

  // Bank swap at cycle 0
  if (phase == 0) {
    current_ = CrossingRecord();
    current_.start = cycle_;
    current_.sends = !first_crossing_;
    current_.stubs_dropped = fill_dropped_;
    current_.input.bank = fill_;
    current_open_ = true;
    first_crossing_ = false;
    fill_ = {};
    fill_dropped_ = 0;
  }

  const bool active = locked_ && run_effective_;

  // Track intake
  if (active) {
    for (int lane = 0; lane < LANES; ++lane) {
      if (!((in.trk_valid >> lane) & 1))
        continue;
      if (phase < TRACKS) {
        current_.input.taken[lane][phase] = true;
        current_.input.track[lane][phase] = decode_track(in.trk_data[lane]);
      } else {
        drop_count_ = std::min(drop_count_ + 1, 0xFFFFu);
      }
    }
  }

  // Stub accept and fill
  if (active) {
    for (int w = 0; w < STUB_WORDS; ++w) {
      if (!((in.stb_valid >> w) & 1))
        continue;
      const int station = w / 2;
      const Stub stub = decode_stub(in.stb_data[w]);
      for (int lane = 0; lane < LANES; ++lane) {
        if (!accepts(config_, lane, stub.phi))
          continue;
        auto& held = fill_[lane].station[station];
        if (int(held.size()) < STUBS_PER_STATION)
          held.push_back({local_phi(config_, lane, stub.phi), stub.eta, stub_id(phase, w % 2)});
        else
          ++fill_dropped_;
      }
    }
  }

  if (locked_ && phase == CROSSING_CYCLES - 1 && current_open_)
    finish_crossing();

  if (locked_)
    next_phase_ = (phase + 1) % CROSSING_CYCLES;
  ++cycle_;
  return out;
}

void Model::finish_crossing() {
  current_.result = process_crossing(config_, table_, current_.input);
  if (current_.sends)
    for (int slot = 0; slot < OUTPUT_SLOTS; ++slot)
      if (current_.result.slot_valid[slot])
        pending_[current_.start + LATENCY + slot] = current_.result.slot_word[slot];
  crossings_.push_back(current_);
  current_open_ = false;
}

}  // namespace tmc
