// ============================================================================
// selftest.cpp : hand-computed checks of the reference model
// ============================================================================

#include "tmc_model.h"

#include <algorithm>
#include <cstdio>
#include <string>

using namespace tmc;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name) {
  if (condition) {
    ++passed;
  } else {
    ++failed;
    std::printf("FAIL %s\n", name.c_str());
  }
}

template <class T>
void check_equal(T actual, T expected, const std::string& name) {
  check(actual == expected, name + " (got " + std::to_string(actual) + ", expected " + std::to_string(expected) + ")");
}

Window make_window(int off, unsigned hw_phi, unsigned hw_eta, unsigned rsig) {
  Window window;
  window.off = off;
  window.hw_phi = hw_phi;
  window.hw_eta = hw_eta;
  window.rsig = rsig;
  return window;
}

// ----------------------------------------------------------------------------
// Arithmetic helpers
// ----------------------------------------------------------------------------

void test_arithmetic() {
  check_equal<int64_t>(shift_right(-1, 8), -1, "-1 >>> 8");
  check_equal<int64_t>(shift_right(-256, 8), -1, "-256 >>> 8");
  check_equal<int64_t>(shift_right(-257, 8), -2, "-257 >>> 8");
  check_equal<int64_t>(shift_right(255, 8), 0, "255 >>> 8");
  check_equal<int64_t>(sat_s(40000, 16), 32767, "sat_s high");
  check_equal<int64_t>(sat_s(-40000, 16), -32768, "sat_s low");
  check_equal<int64_t>(sat_u(-3, 9), 0, "sat_u low");
  check_equal<int64_t>(sat_u(600, 9), 511, "sat_u high");
  check_equal(wrap14(8192), -8192, "wrap14 8192");
  check_equal(wrap14(-8193), 8191, "wrap14 -8193");
  check_equal(wrap_u14(-1), 16383u, "wrap_u14 -1");

  Config config;
  config.accept_lo[0] = 16000;
  config.accept_width[0] = 1000;
  check(accepts(config, 0, 16000), "accept at ACCEPT_LO");
  check(!accepts(config, 0, 15999), "reject below ACCEPT_LO");
  check(accepts(config, 0, 616), "accept at ACCEPT_LO + ACCEPT_WIDTH across 0");
  check(!accepts(config, 0, 617), "reject above the range across 0");
}

// ----------------------------------------------------------------------------
// Word formats
// ----------------------------------------------------------------------------

void test_formats() {
  // curv -2, pt 0x1234, phi 0x2ABC, eta -3, z0 -4, tq 0x77, index 0xC3
  // with every reserved bit set
  TrackWord word = {0x1234FFFEu, 0xFFFDEABCu | 0x0000C000u, 0xC377FFFCu};
  const Track track = decode_track(word);
  check_equal(track.curv, -2, "track curv");
  check_equal(track.pt, 0x1234u, "track pt");
  check_equal(track.phi, 0x2ABCu, "track phi");
  check_equal(track.eta, -3, "track eta");
  check_equal(track.z0, -4, "track z0");
  check_equal(track.tq, 0x77u, "track tq");
  check_equal(track.index, 0xC3u, "track index");
  check_equal(window_address(track), 0xFFu, "window address");

  const Stub stub = decode_stub(0xFFFFFFFFFC000000ull | (uint64_t(0xFFE) << 14) | 0x1234);
  check_equal(stub.phi, 0x1234u, "stub phi");
  check_equal(stub.eta, -2, "stub eta");

  const WindowWord table_word = {0x00000000u, 0xFC3F5801u, 0, 0};
  const Window window = decode_window(table_word, 1);
  check_equal(window.off, -2047, "window off");
  check_equal(window.hw_phi, 0xF5u, "window hw_phi");
  check_equal(window.hw_eta, 0x03u, "window hw_eta");
  check_equal(window.rsig, 0x3Fu, "window rsig");
}

// ----------------------------------------------------------------------------
// One track against one stub, through the ports
// ----------------------------------------------------------------------------

// Lane 0 centred at 1000. Track phi 1100 (phi_loc 100), curv -1000, eta 300,
// z0 37, window 0xF1 station 0: off -15, hw_phi 40, hw_eta 10, rsig 20.
//   bend  = floor(-1000 * 20 / 256) = -79   pred_phi = 100 - 79 - 15 = 6
//   zterm = floor(37 * -10 / 64)    = -6    pred_eta = 300 - 6 = 294
// Stub phi 1031 (phi_loc 31), eta 290: adphi 25, adeta 4,
//   cost = floor(25 * 20 / 32) = 15, Q = 240.
// Muon: pt 4660 >> 6 = 72, charge 1, iso 0, index 0x5A.
void test_known_track() {
  Model model;
  while (!(model.read(REG_STATUS) & STATUS_IDLE))
    model.step(PortInput());

  Window window = make_window(-15, 40, 10, 20);
  model.write(REG_TABLE_DATA + 0, encode_window(window));
  model.write(REG_TABLE_DATA + 1, 0);
  model.write(REG_TABLE_DATA + 2, 0);
  model.write(REG_TABLE_DATA + 3, 0);
  model.write(REG_TABLE_WRITE, 0xF1);
  model.write(REG_KPHI + 0, 20);
  model.write(REG_KETA + 0, unsigned(-10) & 0x3FF);
  model.write(REG_QMIN, 200);
  model.write(REG_TQMIN, 40);
  model.write(REG_LANE_CENTER + 0, 1000);
  model.write(REG_ACCEPT_LO + 0, 0);
  model.write(REG_ACCEPT_WIDTH + 0, 2000);
  model.write(REG_TABLE_READ, 0xF1);
  check_equal(model.read(REG_TABLE_RDATA + 0), encode_window(window), "table read-back");
  check_equal(model.read(REG_KETA + 0), 0x3F6u, "KETA read-back");
  model.write(REG_CTRL, 1);

  Track track;
  track.curv = -1000;
  track.pt = 4660;
  track.phi = 1100;
  track.eta = 300;
  track.z0 = 37;
  track.tq = 50;
  track.index = 0x5A;
  Stub stub;
  stub.phi = 1031;
  stub.eta = 290;

  int muon_line = -1;
  uint64_t muon_word = 0;
  int muons = 0;
  for (int line = 0; line < 26 * 5; ++line) {
    PortInput in;
    in.trk_sof = line % 26 == 0;
    if (line == 7) {
      in.stb_valid = 1;
      in.stb_data[0] = encode_stub(stub);
    }
    if (line == 26) {
      in.trk_valid = 1;
      in.trk_data[0] = encode_track(track, 0xFFF);
    }
    const PortOutput out = model.step(in);
    if (out.mu_valid) {
      ++muons;
      muon_line = line;
      muon_word = out.mu_data;
    }
  }
  check_equal(muons, 1, "one muon");
  check_equal(muon_line, 26 + LATENCY, "muon line");
  check_equal<uint64_t>(muon_word, 0x5A001E112C113048ull, "muon word");
  check_equal(model.read(REG_STATUS), STATUS_LOCKED, "status while running");
}

// ----------------------------------------------------------------------------
// Propagation and comparison limits
// ----------------------------------------------------------------------------

void test_saturation() {
  Config config;
  config.kphi = {511, 1, 0x200, 0};
  config.keta = {511, 0x200, 0, 0};
  Track track;
  track.curv = 32767;
  track.eta = 2000;
  track.z0 = 511;
  const Window window = make_window(0, 255, 63, 63);

  // 32767 * 511 / 256 = 65406.0; 2000 + 511 * 511 / 64 = 6080
  Prediction p = predict(config, window, 0, 0, track);
  check_equal(p.phi, 32767, "pred_phi saturates high");
  check_equal(p.eta, 2047, "pred_eta saturates high");

  // -32768 * -512 / 256 = 65536
  track.curv = -32768;
  p = predict(config, window, 2, 0, track);
  check_equal(p.phi, 32767, "pred_phi from the most negative product");

  // 511 * -512 / 64 = -4088
  track.eta = -2000;
  p = predict(config, window, 1, 0, track);
  check_equal(p.eta, -2048, "pred_eta saturates low");

  // curv -3 at KPHI 1 gives -3 / 256, which rounds down to -1
  track.curv = -3;
  p = predict(config, make_window(0, 0, 0, 0), 1, 100, track);
  check_equal(p.phi, 99, "negative bend rounds down");

  Prediction at;
  at.phi = 0;
  at.eta = 0;
  Comparison comparison = compare(window, at, 600, 0);
  check_equal(comparison.adphi, 511u, "adphi saturates");
  check(!comparison.in_window, "saturated adphi outside the window");
  comparison = compare(window, at, 0, -200);
  check_equal(comparison.adeta, 127u, "adeta saturates");
  comparison = compare(window, at, 200, 3);
  check(comparison.in_window, "adphi 200 inside hw_phi 255");
  check_equal(comparison.cost, 255u, "cost saturates: 200 * 63 / 32 = 393");
  comparison = compare(make_window(0, 40, 10, 20), at, -40, 10);
  check(comparison.in_window, "window edges are inside");
  comparison = compare(make_window(0, 40, 10, 20), at, 41, 0);
  check(!comparison.in_window, "one past hw_phi is outside");
}

// ----------------------------------------------------------------------------
// Crossing-level rules
// ----------------------------------------------------------------------------

struct Scene {
  Config config;
  WindowTable table{};
  CrossingInput input;

  Scene() {
    for (int k = 0; k < LANES; ++k) {
      config.lane_center[k] = unsigned(k * 1000);
      config.accept_lo[k] = 0;
      config.accept_width[k] = 16383;
    }
    config.qmin = 100;
    config.tqmin = 0;
    // Address 0, station 0: off 0, hw_phi 50, hw_eta 50, rsig 32 (cost = adphi)
    table[0][0] = encode_window(make_window(0, 50, 50, 32));
  }

  // A track whose lane-local azimuth is phi_local, curv 0 and eta 0
  void track(int lane, int slot, int phi_local, unsigned pt = 0x100) {
    Track entry;
    entry.phi = wrap_u14(int64_t(config.lane_center[lane]) + phi_local);
    entry.pt = pt;
    entry.index = unsigned(slot);
    input.taken[lane][slot] = true;
    input.track[lane][slot] = entry;
  }

  void stub(int lane, int phi_local, unsigned id) {
    input.bank[lane].station[0].push_back({phi_local, 0, id});
  }
};

void test_ties() {
  // Equal cost: the lower slot is the best stub
  {
    Scene scene;
    scene.stub(0, -10, 1);
    scene.stub(0, 10, 2);
    scene.track(0, 0, 0);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check_equal(result.track[0][0].best[0], 0, "equal cost takes the lower slot");
    check_equal(result.track[0][0].quality, 245u, "quality 255 - 10");
  }

  // Equal quality in a lane: the earlier track keeps the stub; a strictly
  // better later one takes it
  {
    Scene scene;
    scene.stub(0, 0, 1);
    scene.track(0, 3, 5);
    scene.track(0, 9, -5);
    scene.track(0, 12, 1);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check(!result.track[0][3].survivor, "track 3 loses to the better track 12");
    check(!result.track[0][9].survivor, "track 9 ties with track 3 and loses");
    check(result.track[0][12].survivor, "track 12 survives");
  }
  {
    Scene scene;
    scene.stub(0, 0, 1);
    scene.track(0, 3, 5);
    scene.track(0, 9, -5);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check(result.track[0][3].survivor && !result.track[0][9].survivor, "earlier track keeps the stub on a tie");
  }

  // Duplicates: equal quality cancels lane (k + 1) mod 12, also across 11/0;
  // unequal cancels the lower quality
  {
    Scene scene;
    scene.stub(11, 0, 7);
    scene.stub(0, 0, 7);
    scene.track(11, 0, 4);
    scene.track(0, 0, -4);
    scene.stub(3, 0, 9);
    scene.stub(4, 0, 9);
    scene.track(3, 0, 20);
    scene.track(4, 0, 2);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check(result.track[11][0].survivor && !result.track[0][0].survivor, "tie across 11/0 cancels lane 0");
    check(!result.track[3][0].survivor && result.track[4][0].survivor, "lower quality cancelled across 3/4");
    check_equal(result.cancelled, 2, "two cancelled");
  }

  // A cancelled survivor still cancels in its other pair: lane 0 (510)
  // cancels lane 1 (500), which cancels lane 2 (225)
  {
    Scene scene;
    scene.table[0][1] = encode_window(make_window(0, 50, 50, 32));
    scene.table[0][2] = encode_window(make_window(0, 50, 50, 32));
    scene.stub(0, 0, 1);
    scene.input.bank[0].station[2].push_back({0, 0, 3});
    scene.stub(1, 0, 1);
    scene.input.bank[1].station[1].push_back({0, 0, 2});
    scene.input.bank[2].station[1].push_back({0, 0, 2});
    scene.track(0, 0, 0);
    scene.track(1, 0, 5);
    scene.track(2, 0, 30);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check_equal(result.track[0][0].quality, 510u, "lane 0 quality");
    check_equal(result.track[1][0].quality, 500u, "lane 1 quality");
    check_equal(result.track[2][0].quality, 225u, "lane 2 quality");
    check(result.track[0][0].survivor, "lane 0 survives");
    check(!result.track[1][0].survivor, "lane 1 cancelled by lane 0");
    check(!result.track[2][0].survivor, "lane 2 cancelled by the cancelled lane 1");
  }
}

// ----------------------------------------------------------------------------
// Quality, isolation and output slots
// ----------------------------------------------------------------------------

void test_outputs() {
  // Four perfect stations: 4 * 255 = 1020 saturates at 511
  {
    Scene scene;
    for (int s = 0; s < STATIONS; ++s) {
      scene.table[0][s] = encode_window(make_window(0, 50, 50, 32));
      scene.input.bank[0].station[s].push_back({0, 0, unsigned(s)});
    }
    scene.track(0, 0, 0);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check_equal(result.track[0][0].quality, 511u, "quality saturates at 511");
  }

  // Bin saturation: 250 + 30 stays at 255, so iso = 255 - 250 = 5.
  // A track in column 0 is outside the 3 x 3 block around column 2.
  {
    Scene scene;
    scene.stub(0, 0, 1);
    scene.track(0, 0, 0, 250 << 8);
    scene.track(0, 1, 100, 30 << 8);
    scene.track(0, 2, -1100, 200 << 8);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check_equal(result.track[0][0].iso, 5u, "iso from a saturated bin");
    const Muon muon = decode_muon(result.slot_word[0]);
    check_equal(muon.pt, 1000u, "muon pt 64000 >> 6");
  }

  // Neighbours 100 + 100 + own 10: iso saturates at 63
  {
    Scene scene;
    scene.stub(0, 0, 1);
    scene.track(0, 0, 0, 10 << 8);
    scene.track(0, 1, -300, 100 << 8);
    scene.track(0, 2, 600, 100 << 8);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check_equal(result.track[0][0].iso, 63u, "iso saturates at 63");
  }

  // pt 0xFFFF gives 1023
  {
    Scene scene;
    scene.stub(0, 0, 1);
    scene.track(0, 0, 0, 0xFFFF);
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    check_equal(decode_muon(result.slot_word[0]).pt, 1023u, "muon pt saturates at 1023");
  }

  // 25 survivors: lanes 0 and 1 give 12 each, lane 2 gives one more.
  // Slot 23 is lane 1's last, lane 2 sends nothing.
  {
    Scene scene;
    for (int k = 0; k < 3; ++k)
      for (int i = 0; i < (k < 2 ? 12 : 1); ++i) {
        const int s = i % STATIONS;
        scene.table[0][s] = encode_window(make_window(0, 5, 50, 32));
        if (int(scene.input.bank[k].station[s].size()) < STUBS_PER_STATION) {
          scene.input.bank[k].station[s].push_back({100 * i, 0, unsigned(12 * k + i)});
          scene.track(k, 2 * i, 100 * i);
        }
      }
    const CrossingResult result = process_crossing(scene.config, scene.table, scene.input);
    const int per_lane = 4 * STUBS_PER_STATION < 12 ? 4 * STUBS_PER_STATION : 12;
    check_equal(result.lane_survivors[0], per_lane, "lane 0 survivors");
    check_equal(result.first[1], per_lane, "lane 1 first slot");
    check_equal(result.first[2], std::min(OUTPUT_SLOTS, 2 * per_lane), "lane 2 first slot");
    if (2 * per_lane >= OUTPUT_SLOTS) {
      check(result.slot_lane[23] == 1, "slot 23 from lane 1");
      check(result.track[2][0].survivor && result.track[2][0].slot < 0, "lane 2 survivor not sent");
    }
  }
}

// ----------------------------------------------------------------------------
// Frame, counters and run control
// ----------------------------------------------------------------------------

void test_frame() {
  Model model;
  model.write(REG_CTRL, 1);
  PortInput idle;
  PortInput junk;
  junk.trk_valid = 0xFFF;
  for (int i = 0; i < 5; ++i)
    model.step(junk);
  check_equal(model.read(REG_DROP_COUNT), 0u, "nothing counted before the lock");
  check(!model.locked(), "not locked before trk_sof");

  PortInput sof;
  sof.trk_sof = true;
  model.step(sof);
  check(model.locked(), "locked by trk_sof");
  for (int cycle = 1; cycle < 26; ++cycle) {
    PortInput in;
    in.trk_sof = cycle == 7;
    if (cycle == 24)
      in.trk_valid = 0x005;
    if (cycle == 25)
      in.trk_valid = 0x800;
    model.step(in);
  }
  model.step(sof);
  check_equal(model.read(REG_DROP_COUNT), 3u, "drops in cycles 24 and 25");
  check_equal(model.read(REG_FRAME_ERRORS), 1u, "trk_sof in cycle 7");
  model.write(REG_DROP_COUNT, 0);
  check_equal(model.read(REG_DROP_COUNT), 0u, "DROP_COUNT cleared by a write");

  // Idle-only writes are refused while running
  model.write(REG_QMIN, 5);
  check_equal(model.read(REG_QMIN), 0u, "QMIN unchanged while running");
  check_equal(model.read(REG_STATUS), STATUS_LOCKED | STATUS_REFUSED, "REFUSED set");
  model.write(REG_STATUS, STATUS_REFUSED);
  check_equal(model.read(REG_STATUS), STATUS_LOCKED, "REFUSED cleared");

  // RUN cleared: IDLE after 96 cycles without RUN in effect
  model.write(REG_CTRL, 0);
  int cycles = 0;
  while (!(model.read(REG_STATUS) & STATUS_IDLE) && cycles < 1000) {
    model.step(idle);
    ++cycles;
  }
  check(cycles > IDLE_CYCLES && cycles <= IDLE_CYCLES + CROSSING_CYCLES, "IDLE after RUN leaves effect");
}

// ----------------------------------------------------------------------------
// Fill bank order
// ----------------------------------------------------------------------------

// Lane 0 takes every stub. S - 1 stubs arrive on word 1 in cycles 1 onward,
// then one each on words 0 and 1 of cycle 20: word 0 takes the last slot.
void test_fill_order() {
  Model model;
  while (!(model.read(REG_STATUS) & STATUS_IDLE))
    model.step(PortInput());
  model.write(REG_ACCEPT_WIDTH + 0, 16383);
  model.write(REG_CTRL, 1);
  for (int line = 0; line < 2 * 26; ++line) {
    PortInput in;
    in.trk_sof = line == 0;
    Stub stub;
    stub.phi = unsigned(line);
    if (line >= 1 && line < STUBS_PER_STATION) {
      in.stb_valid = 0x02;
      in.stb_data[1] = encode_stub(stub);
    }
    if (line == 20) {
      in.stb_valid = 0x03;
      in.stb_data[0] = encode_stub(stub);
      in.stb_data[1] = encode_stub(stub);
    }
    model.step(in);
  }
  const auto& records = model.crossings();
  check(records.size() >= 2, "two crossings processed");
  if (records.size() < 2)
    return;
  const auto& held = records[1].input.bank[0].station[0];
  check_equal(int(held.size()), STUBS_PER_STATION, "station 0 full");
  check_equal(held.back().id, stub_id(20, 0), "word 0 takes the last slot");
  check_equal(records[1].stubs_dropped, 1, "word 1 of cycle 20 dropped");
  check_equal(held.front().id, stub_id(1, 1), "identifier holds the word and cycle");
}

}  // namespace

int main() {
  test_arithmetic();
  test_formats();
  test_known_track();
  test_saturation();
  test_ties();
  test_outputs();
  test_frame();
  test_fill_order();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
