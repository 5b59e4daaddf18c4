// stuck-at pattern generation on the combinational capture model written by model.py

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <iostream>
#include <queue>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using namespace std;

enum { CONST0, CONST1, PI, PPI, XSRC, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX };
enum { CAPTURE, SHIFT, RESET, FREE, MODES };
enum { SRC_NONE, SRC_FREE, SRC_0, SRC_1, SRC_X };
enum { UNTRIED, DT, DI, TI, UU, AU, RE, AB, ND };
static const char *CLASS_NAMES[] = {"ND", "DT", "DI", "TI", "UU", "AU", "RE", "AB", "ND"};
static const int INF = 1 << 28;
static const uint64_t ALL = ~0ULL;
static const size_t LANES = 16;

struct Options {
    string model, out;
    int threads = 8;
    uint64_t seed = 1;
    int backtracks = 100;
    int random_min = 16, random_max = 96;
    double random_stop = 0.0005;
    int reset_blocks = 1;
    size_t batch = 2048;
    int secondary = 16, secondary_backtracks = 10;
    int trace = -1;
};

struct Fault {
    int id;
    int klass = UNTRIED;
    int pattern = -1;
    vector<pair<int, int>> sites;
};

struct Pattern {
    int mode;
    vector<uint8_t> values;  // one per free source of the mode
};

struct Model {
    int n = 0;
    vector<uint8_t> type;
    vector<int> in_start, in_list, out_start, out_list;
    vector<int> pi_node;
    vector<string> pi_name;
    vector<array<char, MODES>> pi_value;
    vector<int> flop_q, flop_obs;
    vector<int> chain_si, chain_first, chain_length;
    vector<string> resets;
    vector<int> observe[MODES];
    vector<uint8_t> is_observed[MODES];
    vector<uint8_t> source[MODES];       // SRC_* per node
    vector<int> free_sources[MODES];     // nodes decided by a pattern
    vector<int> free_index[MODES];       // node -> index in free_sources, or -1
    vector<int> cc0[MODES], cc1[MODES], distance[MODES];
    vector<uint8_t> base[MODES];         // three-valued good values with every free source unknown
    vector<Fault> faults;

    const int *inputs(int node) const { return &in_list[in_start[node]]; }
    int input_count(int node) const { return in_start[node + 1] - in_start[node]; }
    const int *outputs(int node) const { return &out_list[out_start[node]]; }
    int output_count(int node) const { return out_start[node + 1] - out_start[node]; }
};

static void fail(const string &message) {
    fprintf(stderr, "atpg: %s\n", message.c_str());
    exit(2);
}

static int mode_index(const string &name) {
    if (name == "capture") return CAPTURE;
    if (name == "shift") return SHIFT;
    if (name == "reset") return RESET;
    if (name == "free") return FREE;
    fail("unknown mode " + name);
    return -1;
}

// three-valued evaluation, 2 is unknown
static inline uint8_t eval3(int type, const uint8_t *v, int count) {
    switch (type) {
    case BUF: return v[0];
    case NOT: return v[0] == 2 ? 2 : 1 - v[0];
    case AND: case NAND: {
        bool unknown = false;
        for (int i = 0; i < count; i++) {
            if (v[i] == 0) return type == AND ? 0 : 1;
            if (v[i] == 2) unknown = true;
        }
        if (unknown) return 2;
        return type == AND ? 1 : 0;
    }
    case OR: case NOR: {
        bool unknown = false;
        for (int i = 0; i < count; i++) {
            if (v[i] == 1) return type == OR ? 1 : 0;
            if (v[i] == 2) unknown = true;
        }
        if (unknown) return 2;
        return type == OR ? 0 : 1;
    }
    case XOR: case XNOR: {
        int parity = type == XNOR;
        for (int i = 0; i < count; i++) {
            if (v[i] == 2) return 2;
            parity ^= v[i];
        }
        return parity;
    }
    case MUX:
        if (v[0] == 0) return v[1];
        if (v[0] == 1) return v[2];
        return v[1] == v[2] ? v[1] : 2;
    }
    return 2;
}

// bit-parallel three-valued evaluation: h bits are known ones, l bits known zeros
template <typename Get>
static inline void eval64(int type, const int *in, int count, Get get, uint64_t &h, uint64_t &l) {
    uint64_t ah, al, bh, bl, sh, sl;
    switch (type) {
    case BUF: get(in[0], h, l); return;
    case NOT: get(in[0], l, h); return;
    case AND: case NAND:
        h = ALL; l = 0;
        for (int i = 0; i < count; i++) { get(in[i], ah, al); h &= ah; l |= al; }
        if (type == NAND) swap(h, l);
        return;
    case OR: case NOR:
        h = 0; l = ALL;
        for (int i = 0; i < count; i++) { get(in[i], ah, al); h |= ah; l &= al; }
        if (type == NOR) swap(h, l);
        return;
    case XOR: case XNOR:
        get(in[0], h, l);
        for (int i = 1; i < count; i++) {
            get(in[i], bh, bl);
            uint64_t nh = (h & bl) | (l & bh), nl = (h & bh) | (l & bl);
            h = nh; l = nl;
        }
        if (type == XNOR) swap(h, l);
        return;
    case MUX:
        get(in[0], sh, sl); get(in[1], ah, al); get(in[2], bh, bl);
        h = (sl & ah) | (sh & bh) | (ah & bh);
        l = (sl & al) | (sh & bl) | (al & bl);
        return;
    }
    h = 0; l = 0;
}

static void read_model(const Options &options, Model &m) {
    ifstream in(options.model);
    if (!in) fail("cannot read " + options.model);
    string word;
    int version;
    in >> word >> version;
    if (word != "atpg-model" || version != 1) fail("not a model file");
    in >> word >> m.n;
    if (word != "nodes") fail("no node table");
    m.type.resize(m.n);
    m.in_start.assign(m.n + 1, 0);
    for (int node = 0; node < m.n; node++) {
        int type, count;
        in >> type >> count;
        m.type[node] = type;
        for (int i = 0; i < count; i++) {
            int source;
            in >> source;
            if (source >= node) fail("node order broken at " + to_string(node));
            m.in_list.push_back(source);
        }
        m.in_start[node + 1] = m.in_list.size();
    }
    vector<int> fanout_count(m.n + 1, 0);
    for (int source : m.in_list) fanout_count[source + 1]++;
    m.out_start.assign(m.n + 1, 0);
    for (int node = 0; node < m.n; node++) m.out_start[node + 1] = m.out_start[node] + fanout_count[node + 1];
    m.out_list.resize(m.in_list.size());
    vector<int> fill(m.out_start.begin(), m.out_start.end() - 1);
    for (int node = 0; node < m.n; node++)
        for (int i = m.in_start[node]; i < m.in_start[node + 1]; i++) m.out_list[fill[m.in_list[i]]++] = node;

    int count;
    in >> word >> count;
    if (word != "pis") fail("no input table");
    for (int i = 0; i < count; i++) {
        int node;
        string name;
        array<char, MODES> values;
        in >> node >> name;
        for (int mode = 0; mode < MODES; mode++) {
            string value;
            in >> value;
            values[mode] = value[0];
        }
        m.pi_node.push_back(node);
        m.pi_name.push_back(name);
        m.pi_value.push_back(values);
    }
    in >> word >> count;
    if (word != "flops") fail("no flop table");
    for (int i = 0; i < count; i++) {
        int q, observe;
        in >> q >> observe;
        m.flop_q.push_back(q);
        m.flop_obs.push_back(observe);
    }
    in >> word >> count;
    if (word != "resets") fail("no reset list");
    for (int i = 0; i < count; i++) {
        string name;
        in >> name;
        m.resets.push_back(name);
    }
    in >> word >> count;
    if (word != "chains") fail("no chain table");
    for (int i = 0; i < count; i++) {
        int si, first, length;
        in >> si >> first >> length;
        m.chain_si.push_back(si);
        m.chain_first.push_back(first);
        m.chain_length.push_back(length);
    }
    for (int k = 0; k < MODES; k++) {
        string name;
        in >> word >> name >> count;
        if (word != "observe") fail("no observation table");
        int mode = mode_index(name);
        m.is_observed[mode].assign(m.n, 0);
        for (int i = 0; i < count; i++) {
            int node;
            string label;
            in >> node >> label;
            m.observe[mode].push_back(node);
            m.is_observed[mode][node] = 1;
        }
    }
    in >> word >> count;
    if (word != "faults") fail("no fault table");
    for (int i = 0; i < count; i++) {
        Fault fault;
        string pre;
        int sites;
        in >> fault.id >> pre >> sites;
        for (int s = 0; s < sites; s++) {
            string site;
            in >> site;
            size_t colon = site.find(':');
            fault.sites.push_back({stoi(site.substr(0, colon)), stoi(site.substr(colon + 1))});
        }
        if (pre == "UU") fault.klass = UU;
        else if (pre == "TI") fault.klass = TI;
        m.faults.push_back(fault);
    }
    if (!in) fail("model file ends early");
    in >> word;
    if (in) fail("model file has trailing text: " + word);
}

static void prepare_modes(Model &m) {
    vector<int> pi_of_node(m.n, -1);
    for (size_t i = 0; i < m.pi_node.size(); i++) pi_of_node[m.pi_node[i]] = i;
    for (int mode = 0; mode < MODES; mode++) {
        auto &source = m.source[mode];
        source.assign(m.n, SRC_NONE);
        m.free_index[mode].assign(m.n, -1);
        for (int node = 0; node < m.n; node++) {
            int type = m.type[node];
            if (type == CONST0) source[node] = SRC_0;
            else if (type == CONST1) source[node] = SRC_1;
            else if (type == PPI) source[node] = SRC_FREE;
            else if (type == XSRC) source[node] = mode == FREE ? SRC_FREE : SRC_X;
            else if (type == PI) {
                char value = m.pi_value[pi_of_node[node]][mode];
                source[node] = value == 'F' ? SRC_FREE : value == '0' ? SRC_0 : value == '1' ? SRC_1 : SRC_X;
            }
            if (source[node] == SRC_FREE) {
                m.free_index[mode][node] = m.free_sources[mode].size();
                m.free_sources[mode].push_back(node);
            }
        }

        // controllability
        auto &cc0 = m.cc0[mode], &cc1 = m.cc1[mode];
        cc0.assign(m.n, INF);
        cc1.assign(m.n, INF);
        for (int node = 0; node < m.n; node++) {
            int s = source[node];
            if (s != SRC_NONE) {
                if (s == SRC_FREE) cc0[node] = cc1[node] = 1;
                if (s == SRC_0) cc0[node] = 0;
                if (s == SRC_1) cc1[node] = 0;
                continue;
            }
            const int *in = m.inputs(node);
            int count = m.input_count(node);
            long a0 = 0, a1 = 0, o0 = INF, o1 = INF;
            int type = m.type[node];
            switch (type) {
            case BUF: a0 = cc0[in[0]]; a1 = cc1[in[0]]; break;
            case NOT: a0 = cc1[in[0]]; a1 = cc0[in[0]]; break;
            case AND: case NAND: case OR: case NOR:
                for (int i = 0; i < count; i++) {
                    o0 = min<long>(o0, cc0[in[i]]);
                    o1 = min<long>(o1, cc1[in[i]]);
                    a0 += cc0[in[i]];
                    a1 += cc1[in[i]];
                }
                if (type == AND) { long z = o0, o = a1; a0 = z; a1 = o; }
                else if (type == NAND) { long z = a1, o = o0; a0 = z; a1 = o; }
                else if (type == OR) { long z = a0, o = o1; a0 = z; a1 = o; }
                else { long z = o1, o = a0; a0 = z; a1 = o; }
                break;
            case XOR: case XNOR: {
                long z = cc0[in[0]], o = cc1[in[0]];
                for (int i = 1; i < count; i++) {
                    long nz = min<long>(z + cc0[in[i]], o + cc1[in[i]]);
                    long no = min<long>(z + cc1[in[i]], o + cc0[in[i]]);
                    z = nz; o = no;
                }
                if (type == XNOR) swap(z, o);
                a0 = z; a1 = o;
                break;
            }
            case MUX:
                a0 = min<long>((long)cc0[in[0]] + cc0[in[1]], (long)cc1[in[0]] + cc0[in[2]]);
                a1 = min<long>((long)cc0[in[0]] + cc1[in[1]], (long)cc1[in[0]] + cc1[in[2]]);
                break;
            }
            cc0[node] = a0 >= INF ? INF : a0 + 1;
            cc1[node] = a1 >= INF ? INF : a1 + 1;
        }

        // distance to an observation point
        auto &distance = m.distance[mode];
        distance.assign(m.n, INF);
        for (int node = m.n - 1; node >= 0; node--) {
            if (m.is_observed[mode][node]) { distance[node] = 0; continue; }
            int best = INF;
            const int *out = m.outputs(node);
            for (int i = 0; i < m.output_count(node); i++) best = min(best, distance[out[i]] + 1);
            distance[node] = best;
        }

        // good values with every free source unknown
        auto &base = m.base[mode];
        base.assign(m.n, 2);
        uint8_t buffer[64];
        for (int node = 0; node < m.n; node++) {
            int s = source[node];
            if (s == SRC_0) base[node] = 0;
            else if (s == SRC_1) base[node] = 1;
            else if (s != SRC_NONE) base[node] = 2;
            else {
                int count = m.input_count(node);
                const int *in = m.inputs(node);
                for (int i = 0; i < count; i++) buffer[i] = base[in[i]];
                base[node] = eval3(m.type[node], buffer, count);
            }
        }
    }
}

// good machine of 64 patterns at once
struct Block {
    int mode = CAPTURE;
    int count = 0;
    vector<uint64_t> h, l;
};

static void simulate_good(const Model &m, const vector<Pattern> &patterns, size_t first, int count, Block &block) {
    int mode = patterns[first].mode;
    block.mode = mode;
    block.count = count;
    block.h.assign(m.n, 0);
    block.l.assign(m.n, 0);
    const auto &source = m.source[mode];
    const auto &frees = m.free_sources[mode];
    for (size_t k = 0; k < frees.size(); k++) {
        uint64_t bits = 0;
        for (int p = 0; p < count; p++)
            if (patterns[first + p].values[k]) bits |= 1ULL << p;
        block.h[frees[k]] = bits;
        block.l[frees[k]] = ~bits;
    }
    auto get = [&](int node, uint64_t &h, uint64_t &l) { h = block.h[node]; l = block.l[node]; };
    for (int node = 0; node < m.n; node++) {
        int s = source[node];
        if (s == SRC_FREE) continue;
        if (s == SRC_0) { block.h[node] = 0; block.l[node] = ALL; continue; }
        if (s == SRC_1) { block.h[node] = ALL; block.l[node] = 0; continue; }
        if (s == SRC_X) { block.h[node] = 0; block.l[node] = 0; continue; }
        eval64(m.type[node], m.inputs(node), m.input_count(node), get, block.h[node], block.l[node]);
    }
}

// one fault against a block of patterns, event driven from its sites
struct FaultSimulator {
    const Model &m;
    vector<uint64_t> fh, fl;
    vector<uint32_t> stamp, queued, site_stamp;
    uint32_t round = 0;
    priority_queue<int, vector<int>, greater<int>> heap;

    explicit FaultSimulator(const Model &model) : m(model) {
        fh.assign(m.n, 0);
        fl.assign(m.n, 0);
        stamp.assign(m.n, 0);
        queued.assign(m.n, 0);
        site_stamp.assign(m.n, 0);
    }

    uint64_t run(const Fault &fault, const Block &block, bool all_bits) {
        round++;
        uint64_t valid = block.count == 64 ? ALL : ((1ULL << block.count) - 1);
        const auto &observed = m.is_observed[block.mode];
        uint64_t detected = 0;
        bool active = false;
        heap = priority_queue<int, vector<int>, greater<int>>();
        for (auto [site, stuck] : fault.sites) {
            site_stamp[site] = round;
            uint64_t differ = (stuck ? block.l[site] : block.h[site]) & valid;
            fh[site] = stuck ? ALL : 0;
            fl[site] = stuck ? 0 : ALL;
            stamp[site] = round;
            if (!differ) continue;
            active = true;
            if (observed[site]) detected |= differ;
            const int *out = m.outputs(site);
            for (int i = 0; i < m.output_count(site); i++)
                if (queued[out[i]] != round) { queued[out[i]] = round; heap.push(out[i]); }
        }
        if (!active) return 0;
        if (detected && !all_bits) return detected;
        auto get = [&](int node, uint64_t &h, uint64_t &l) {
            if (stamp[node] == round) { h = fh[node]; l = fl[node]; }
            else { h = block.h[node]; l = block.l[node]; }
        };
        while (!heap.empty()) {
            int node = heap.top();
            heap.pop();
            if (site_stamp[node] == round) continue;
            uint64_t h, l;
            eval64(m.type[node], m.inputs(node), m.input_count(node), get, h, l);
            uint64_t oldh, oldl;
            get(node, oldh, oldl);
            if (h == oldh && l == oldl) continue;
            fh[node] = h;
            fl[node] = l;
            stamp[node] = round;
            if (observed[node]) {
                uint64_t differ = ((block.h[node] & l) | (block.l[node] & h)) & valid;
                if (differ) {
                    detected |= differ;
                    if (!all_bits) return detected;
                }
            }
            const int *out = m.outputs(node);
            for (int i = 0; i < m.output_count(node); i++)
                if (queued[out[i]] != round) { queued[out[i]] = round; heap.push(out[i]); }
        }
        return detected;
    }
};

// fault simulation of one block over the listed faults, split over threads
static void simulate_faults(const Model &m, const Block &block, const vector<int> &fault_list,
                            vector<uint64_t> &detected, vector<FaultSimulator> &simulators, bool all_bits) {
    detected.assign(fault_list.size(), 0);
    int threads = simulators.size();
    vector<thread> workers;
    for (int t = 0; t < threads; t++) {
        workers.emplace_back([&, t]() {
            for (size_t i = t; i < fault_list.size(); i += threads)
                detected[i] = simulators[t].run(m.faults[fault_list[i]], block, all_bits);
        });
    }
    for (auto &worker : workers) worker.join();
}

// PODEM on the three-valued good and faulty machines
struct Podem {
    const Model &m;
    int mode = CAPTURE;
    vector<uint8_t> good, bad;
    vector<uint32_t> site_stamp, queued, cone_stamp;
    vector<uint8_t> site_value;
    uint32_t round = 0;
    vector<int> cone;
    struct Change { int node; uint8_t good, bad; };
    vector<Change> trail;
    priority_queue<int, vector<int>, greater<int>> heap;
    struct Decision { int node; uint8_t value; bool flipped; size_t mark; };
    vector<Decision> decisions;
    int backtracks = 0;
    bool verbose = false;

    explicit Podem(const Model &model) : m(model) {
        site_stamp.assign(m.n, 0);
        queued.assign(m.n, 0);
        cone_stamp.assign(m.n, 0);
        site_value.assign(m.n, 0);
        path_stamp.assign(m.n, 0);
    }

    void set(int node, uint8_t g, uint8_t b) {
        if (good[node] == g && bad[node] == b) return;
        trail.push_back({node, good[node], bad[node]});
        good[node] = g;
        bad[node] = b;
        const int *out = m.outputs(node);
        for (int i = 0; i < m.output_count(node); i++) push(out[i]);
    }

    void push(int node) {
        if (queued[node] == round) return;
        queued[node] = round;
        heap.push(node);
    }

    void imply() {
        uint8_t gv[64], bv[64];
        while (!heap.empty()) {
            int node = heap.top();
            heap.pop();
            queued[node] = 0;
            int count = m.input_count(node);
            const int *in = m.inputs(node);
            for (int i = 0; i < count; i++) { gv[i] = good[in[i]]; bv[i] = bad[in[i]]; }
            uint8_t g = eval3(m.type[node], gv, count);
            uint8_t b = site_stamp[node] == round ? site_value[node] : eval3(m.type[node], bv, count);
            set(node, g, b);
        }
    }

    void undo(size_t mark) {
        while (trail.size() > mark) {
            Change change = trail.back();
            trail.pop_back();
            good[change.node] = change.good;
            bad[change.node] = change.bad;
        }
    }

    bool differs(int node) const {
        return good[node] != 2 && bad[node] != 2 && good[node] != bad[node];
    }

    // objective for the good machine, or node -1 when none is left
    pair<int, int> objective(const Fault &fault, bool &conflict) {
        conflict = false;
        bool active = false;
        int open_site = -1, open_value = 0;
        for (auto [site, stuck] : fault.sites) {
            if (good[site] != 2 && good[site] != stuck) active = true;
            else if (good[site] == 2 && m.distance[mode][site] < INF && open_site < 0) {
                open_site = site;
                open_value = 1 - stuck;
            }
        }
        goal_faulty = false;
        if (!active) {
            if (open_site < 0) conflict = true;
            return {open_site, open_value};
        }
        frontier.clear();
        for (int node : cone) {
            if (site_stamp[node] == round) continue;
            if (good[node] != 2 && bad[node] != 2) continue;
            const int *in = m.inputs(node);
            int count = m.input_count(node);
            for (int i = 0; i < count; i++)
                if (differs(in[i])) { frontier.push_back(node); break; }
        }
        sort(frontier.begin(), frontier.end(), [&](int a, int b) {
            return m.distance[mode][a] != m.distance[mode][b] ? m.distance[mode][a] < m.distance[mode][b] : a < b;
        });
        path_round++;
        for (int node : frontier) {
            if (!x_path(node)) continue;
            auto goal = propagation_goal(node);
            if (goal.first >= 0) return goal;
        }
        conflict = true;
        return {-1, 0};
    }

    // a value at an unknown input that moves the difference through a gate of the frontier; an input that is
    // known in the good machine and unknown in the faulty one is followed back in the faulty machine
    bool goal_faulty = false;

    pair<int, int> propagation_goal(int gate) {
        const int *in = m.inputs(gate);
        int count = m.input_count(gate);
        int type = m.type[gate];
        for (int pass = 0; pass < 2; pass++) {
            const vector<uint8_t> &v = pass ? bad : good;
            goal_faulty = pass == 1;
            if (type == MUX) {
                if (differs(in[0])) {
                    if (v[in[1]] == 2) return {in[1], v[in[2]] == 2 ? 0 : 1 - v[in[2]]};
                    if (v[in[2]] == 2) return {in[2], 1 - v[in[1]]};
                    continue;
                }
                if (v[in[0]] == 2) return {in[0], differs(in[1]) ? 0 : 1};
                continue;
            }
            int wanted = (type == AND || type == NAND) ? 1 : 0;
            int pick = -1, pick_cost = INF;
            for (int i = 0; i < count; i++) {
                if (v[in[i]] != 2) continue;
                int cost = wanted ? m.cc1[mode][in[i]] : m.cc0[mode][in[i]];
                if (cost < pick_cost) { pick = in[i]; pick_cost = cost; }
            }
            if (pick >= 0) return {pick, wanted};
        }
        goal_faulty = false;
        return {-1, 0};
    }

    // walk back to an unassigned free source
    pair<int, int> backtrace(int node, int value) {
        const auto &cc0 = m.cc0[mode], &cc1 = m.cc1[mode];
        const vector<uint8_t> &good = goal_faulty ? bad : this->good;
        for (int steps = 0; steps < 100000; steps++) {
            int s = m.source[mode][node];
            if (s == SRC_FREE) return this->good[node] == 2 ? make_pair(node, value) : make_pair(-1, 0);
            if (s != SRC_NONE) return {-1, 0};
            const int *in = m.inputs(node);
            int count = m.input_count(node);
            int type = m.type[node];
            auto cost = [&](int n, int v) { return v ? cc1[n] : cc0[n]; };
            switch (type) {
            case BUF: node = in[0]; break;
            case NOT: node = in[0]; value = 1 - value; break;
            case AND: case NAND: case OR: case NOR: {
                bool inverted = type == NAND || type == NOR;
                int controlling = (type == AND || type == NAND) ? 0 : 1;
                int wanted = value ^ inverted;
                int pick = -1;
                if (wanted == controlling) {
                    int best = INF;
                    for (int i = 0; i < count; i++)
                        if (good[in[i]] == 2 && cost(in[i], controlling) < best) { best = cost(in[i], controlling); pick = in[i]; }
                    value = controlling;
                } else {
                    int worst = -1;
                    for (int i = 0; i < count; i++)
                        if (good[in[i]] == 2 && cost(in[i], 1 - controlling) < INF && cost(in[i], 1 - controlling) > worst) {
                            worst = cost(in[i], 1 - controlling);
                            pick = in[i];
                        }
                    value = 1 - controlling;
                }
                if (pick < 0) return {-1, 0};
                node = pick;
                break;
            }
            case XOR: case XNOR: {
                int wanted = value ^ (type == XNOR);
                int pick = -1, known = 0, best = INF;
                for (int i = 0; i < count; i++) {
                    if (good[in[i]] != 2) { known ^= good[in[i]]; continue; }
                    int c = min(cc0[in[i]], cc1[in[i]]);
                    if (c < best) { best = c; pick = in[i]; }
                }
                if (pick < 0) return {-1, 0};
                node = pick;
                value = wanted ^ known;
                break;
            }
            case MUX: {
                int select = in[0], low = in[1], high = in[2];
                if (good[select] == 0) { node = low; break; }
                if (good[select] == 1) { node = high; break; }
                if (good[low] == value) { node = select; value = 0; break; }
                if (good[high] == value) { node = select; value = 1; break; }
                long cost_low = good[low] == 2 ? (long)cc0[select] + cost(low, value) : INF;
                long cost_high = good[high] == 2 ? (long)cc1[select] + cost(high, value) : INF;
                if (cost_low >= INF && cost_high >= INF) return {-1, 0};
                if (cost_low <= cost_high) { node = select; value = 0; }
                else { node = select; value = 1; }
                break;
            }
            default: return {-1, 0};
            }
            if (good[node] != 2) return {-1, 0};
        }
        return {-1, 0};
    }

    void assign(int node, int value) {
        uint8_t b = site_stamp[node] == round ? site_value[node] : value;
        set(node, value, b);
        imply();
    }

    // an unknown path from the node to an observation point
    vector<int> frontier, path_stack;
    vector<uint32_t> path_stamp;
    uint32_t path_round = 0;

    bool x_path(int start) {
        path_stack.clear();
        path_stack.push_back(start);
        path_stamp[start] = path_round;
        while (!path_stack.empty()) {
            int node = path_stack.back();
            path_stack.pop_back();
            if (m.is_observed[mode][node]) return true;
            const int *out = m.outputs(node);
            for (int i = 0; i < m.output_count(node); i++) {
                int next = out[i];
                if (path_stamp[next] == path_round || m.distance[mode][next] >= INF) continue;
                if (good[next] != 2 && bad[next] != 2) continue;
                path_stamp[next] = path_round;
                path_stack.push_back(next);
            }
        }
        return false;
    }

    bool detected() const {
        for (int node : cone)
            if (m.is_observed[mode][node] && differs(node)) return true;
        return false;
    }

    // 1 test found, 0 no test exists, -1 aborted
    int run(const Fault &fault, int limit, int run_mode, vector<pair<int, int>> &cube,
            const vector<pair<int, int>> *fixed = nullptr) {
        mode = run_mode;
        round++;
        if (round == 0) round = 1;
        good = m.base[mode];
        bad = m.base[mode];
        trail.clear();
        decisions.clear();
        backtracks = 0;
        heap = priority_queue<int, vector<int>, greater<int>>();

        // cone of the fault, in node order
        cone.clear();
        vector<int> stack;
        for (auto [site, stuck] : fault.sites) {
            site_stamp[site] = round;
            site_value[site] = stuck;
            if (cone_stamp[site] != round) { cone_stamp[site] = round; stack.push_back(site); }
        }
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (m.distance[mode][node] >= INF) continue;
            cone.push_back(node);
            const int *out = m.outputs(node);
            for (int i = 0; i < m.output_count(node); i++)
                if (cone_stamp[out[i]] != round) { cone_stamp[out[i]] = round; stack.push_back(out[i]); }
        }
        sort(cone.begin(), cone.end());
        if (cone.empty()) return 0;

        for (auto [site, stuck] : fault.sites) {
            bad[site] = stuck;
            const int *out = m.outputs(site);
            for (int i = 0; i < m.output_count(site); i++) push(out[i]);
        }
        imply();
        // the inputs that an earlier fault of the same pattern fixed
        if (fixed) {
            for (auto [node, value] : *fixed) {
                uint8_t b = site_stamp[node] == round ? site_value[node] : value;
                set(node, value, b);
            }
            imply();
        }
        trail.clear();

        while (true) {
            if (detected()) {
                cube.clear();
                if (fixed) cube = *fixed;
                for (auto &decision : decisions) cube.push_back({decision.node, decision.value});
                return 1;
            }
            bool conflict;
            auto goal = objective(fault, conflict);
            pair<int, int> choice = {-1, 0};
            if (!conflict && goal.first >= 0) choice = backtrace(goal.first, goal.second);
            if (verbose)
                printf("  decisions %zu frontier %zu objective %d=%d conflict %d choice %d=%d\n", decisions.size(),
                       frontier.size(), goal.first, goal.second, conflict, choice.first, choice.second);
            if (choice.first >= 0) {
                decisions.push_back({choice.first, (uint8_t)choice.second, false, trail.size()});
                assign(choice.first, choice.second);
                continue;
            }
            // backtrack
            while (true) {
                if (decisions.empty()) return 0;
                Decision &last = decisions.back();
                undo(last.mark);
                if (!last.flipped) {
                    last.flipped = true;
                    last.value ^= 1;
                    if (++backtracks > limit) return -1;
                    assign(last.node, last.value);
                    break;
                }
                decisions.pop_back();
            }
        }
    }
};

static double seconds_since(chrono::steady_clock::time_point start) {
    return chrono::duration<double>(chrono::steady_clock::now() - start).count();
}

int main(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        string arg = argv[i];
        auto next = [&]() -> string { if (i + 1 >= argc) fail("missing value of " + arg); return argv[++i]; };
        if (arg == "--model") options.model = next();
        else if (arg == "--out") options.out = next();
        else if (arg == "--threads") options.threads = stoi(next());
        else if (arg == "--seed") options.seed = stoull(next());
        else if (arg == "--backtracks") options.backtracks = stoi(next());
        else if (arg == "--random-max") options.random_max = stoi(next());
        else if (arg == "--random-min") options.random_min = stoi(next());
        else if (arg == "--batch") options.batch = stoul(next());
        else if (arg == "--secondary") options.secondary = stoi(next());
        else if (arg == "--trace") options.trace = stoi(next());
        else fail("unknown option " + arg);
    }
    if (options.model.empty() || options.out.empty()) fail("usage: atpg --model FILE --out PREFIX");
    auto start = chrono::steady_clock::now();
    Model m;
    read_model(options, m);
    prepare_modes(m);
    printf("options: seed %llu, %d threads, backtrack limit %d, up to %d further faults a test cube\n",
           (unsigned long long)options.seed, options.threads, options.backtracks, options.secondary);
    printf("model: %d nodes, %zu scan flops, %zu faults\n", m.n, m.flop_q.size(), m.faults.size());
    fflush(stdout);

    // one fault searched alone in capture and free mode, for diagnosis
    if (options.trace >= 0) {
        for (auto &fault : m.faults) {
            if (fault.id != options.trace) continue;
            Podem engine(m);
            engine.verbose = true;
            for (int mode : {CAPTURE, FREE}) {
                vector<pair<int, int>> cube;
                int result = engine.run(fault, options.backtracks, mode, cube);
                printf("fault %d mode %d: result %d, %d backtracks, cube of %zu\n", fault.id, mode, result,
                       engine.backtracks, cube.size());
            }
        }
        return 0;
    }

    vector<FaultSimulator> simulators;
    for (int t = 0; t < options.threads; t++) simulators.emplace_back(m);
    mt19937_64 random(options.seed);
    vector<Pattern> patterns;
    auto open_faults = [&]() {
        vector<int> list;
        for (size_t i = 0; i < m.faults.size(); i++)
            if (m.faults[i].klass == UNTRIED) list.push_back(i);
        return list;
    };

    // chain test: the four phases of 0011 in shift mode
    {
        vector<Pattern> flush;
        for (int phase = 0; phase < 4; phase++) {
            Pattern p;
            p.mode = SHIFT;
            p.values.assign(m.free_sources[SHIFT].size(), 0);
            auto bit = [](int position) { int k = ((position % 4) + 4) % 4; return k >= 2 ? 1 : 0; };
            for (size_t c = 0; c < m.chain_first.size(); c++) {
                // each chain starts the sequence one position later than the one before
                for (int position = 0; position < m.chain_length[c]; position++) {
                    int flop = m.chain_first[c] + position;
                    p.values[m.free_index[SHIFT][m.flop_q[flop]]] = bit(position + c + phase);
                }
                int si = m.free_index[SHIFT][m.pi_node[m.chain_si[c]]];
                if (si < 0) fail("scan input is not free in shift mode");
                p.values[si] = bit(c + phase - 1);
            }
            flush.push_back(p);
        }
        Block block;
        simulate_good(m, flush, 0, 4, block);
        auto list = open_faults();
        vector<uint64_t> detected;
        simulate_faults(m, block, list, detected, simulators, false);
        int count = 0;
        for (size_t i = 0; i < list.size(); i++)
            if (detected[i]) { m.faults[list[i]].klass = DI; m.faults[list[i]].pattern = 0; count++; }
        printf("chain test: %d faults detected, %.1f s\n", count, seconds_since(start));
        fflush(stdout);
    }

    auto random_pattern = [&](int mode) {
        Pattern p;
        p.mode = mode;
        p.values.resize(m.free_sources[mode].size());
        for (auto &value : p.values) value = random() & 1;
        return p;
    };

    // keeps the patterns of a block that first detect a fault
    auto run_block = [&](vector<Pattern> &block_patterns, const char *phase) {
        Block block;
        simulate_good(m, block_patterns, 0, block_patterns.size(), block);
        auto list = open_faults();
        vector<uint64_t> detected;
        simulate_faults(m, block, list, detected, simulators, false);
        vector<int> credit(block_patterns.size(), 0);
        int count = 0;
        for (size_t i = 0; i < list.size(); i++) {
            if (!detected[i]) continue;
            int first = __builtin_ctzll(detected[i]);
            credit[first]++;
            m.faults[list[i]].klass = DT;
            m.faults[list[i]].pattern = -2 - first;  // resolved below
            count++;
        }
        vector<int> index(block_patterns.size(), -1);
        for (size_t p = 0; p < block_patterns.size(); p++)
            if (credit[p]) { index[p] = patterns.size(); patterns.push_back(block_patterns[p]); }
        for (size_t i = 0; i < list.size(); i++) {
            Fault &fault = m.faults[list[i]];
            if (fault.klass == DT && fault.pattern <= -2) fault.pattern = index[-2 - fault.pattern];
        }
        (void)phase;
        return count;
    };

    // random capture patterns until they stop paying
    int total_open = open_faults().size();
    int blocks = 0;
    vector<int> recent;
    while (blocks < options.random_max) {
        vector<Pattern> block_patterns;
        for (int p = 0; p < 64; p++) block_patterns.push_back(random_pattern(CAPTURE));
        int count = run_block(block_patterns, "random");
        blocks++;
        recent.push_back(count);
        if (blocks >= options.random_min) {
            int sum = 0;
            for (size_t k = recent.size() - 4; k < recent.size(); k++) sum += recent[k];
            if (sum < options.random_stop * total_open) break;
        }
    }
    printf("random capture: %d blocks, %zu patterns kept, %zu faults open, %.1f s\n", blocks, patterns.size(),
           open_faults().size(), seconds_since(start));
    fflush(stdout);

    // random reset patterns: each reset alone and both
    vector<int> reset_pi;
    for (auto &name : m.resets)
        for (size_t i = 0; i < m.pi_name.size(); i++)
            if (m.pi_name[i] == name) {
                int index = m.free_index[RESET][m.pi_node[i]];
                if (index < 0) fail("reset " + name + " is not free in reset mode");
                reset_pi.push_back(index);
            }
    if (reset_pi.size() != m.resets.size()) fail("a reset of the protocol is no input");
    {
        size_t before = patterns.size();
        for (int b = 0; b < options.reset_blocks; b++) {
            vector<Pattern> block_patterns;
            for (int p = 0; p < 64; p++) {
                Pattern pattern = random_pattern(RESET);
                // each reset alone, then all of them together
                size_t choice = p % (reset_pi.size() + 1);
                for (size_t r = 0; r < reset_pi.size(); r++)
                    pattern.values[reset_pi[r]] = (choice == r || choice == reset_pi.size()) ? 0 : 1;
                block_patterns.push_back(pattern);
            }
            run_block(block_patterns, "reset");
        }
        printf("random reset: %zu patterns kept, %zu faults open, %.1f s\n", patterns.size() - before,
               open_faults().size(), seconds_since(start));
        fflush(stdout);
    }

    // deterministic search for the rest
    vector<Podem> engines;
    for (int t = 0; t < options.threads; t++) engines.emplace_back(m);
    auto search = [&](int limit) {
        auto list = open_faults();
        size_t position = 0;
        int searched = 0, found = 0, untestable = 0, aborted = 0, missed = 0;
        const size_t batch = options.batch;
        while (position < list.size()) {
            vector<int> work;
            while (position < list.size() && work.size() < batch) {
                if (m.faults[list[position]].klass == UNTRIED) work.push_back(list[position]);
                position++;
            }
            // each test cube then takes on further faults of the same thread's share while they fit
            vector<int> result(work.size(), -2);
            vector<vector<pair<int, int>>> cubes(work.size());
            vector<int> owner(work.size(), -1);
            // the faults fall into a fixed number of lanes, so that the result does not depend on the threads
            vector<thread> workers;
            for (int t = 0; t < options.threads; t++) {
                workers.emplace_back([&, t]() {
                    for (size_t lane = t; lane < LANES; lane += options.threads)
                    for (size_t i = lane; i < work.size(); i += LANES) {
                        if (owner[i] >= 0) continue;
                        result[i] = engines[t].run(m.faults[work[i]], limit, CAPTURE, cubes[i]);
                        if (result[i] != 1) continue;
                        owner[i] = i;
                        int tries = 0;
                        for (size_t j = i + LANES; j < work.size() && tries < options.secondary; j += LANES) {
                            if (owner[j] >= 0) continue;
                            tries++;
                            vector<pair<int, int>> grown;
                            if (engines[t].run(m.faults[work[j]], options.secondary_backtracks, CAPTURE, grown,
                                               &cubes[i]) == 1) {
                                cubes[i].swap(grown);
                                owner[j] = i;
                                result[j] = 2;
                            }
                        }
                    }
                });
            }
            for (auto &worker : workers) worker.join();

            // untestable under the constraints: redundant only if no free input detects it either
            vector<int> free_result(work.size(), 1);
            workers.clear();
            for (int t = 0; t < options.threads; t++) {
                workers.emplace_back([&, t]() {
                    vector<pair<int, int>> unused;
                    for (size_t i = t; i < work.size(); i += options.threads)
                        if (result[i] == 0) free_result[i] = engines[t].run(m.faults[work[i]], limit, FREE, unused);
                });
            }
            for (auto &worker : workers) worker.join();

            // cubes that agree share a pattern, the rest of which is filled at random
            vector<Pattern> block_patterns;
            vector<vector<int8_t>> merged;
            vector<int> targets;
            size_t free_count = m.free_sources[CAPTURE].size();
            for (size_t i = 0; i < work.size(); i++) {
                searched++;
                Fault &fault = m.faults[work[i]];
                if (result[i] == 2) {
                    targets.push_back(work[i]);
                    found++;
                } else if (result[i] == 1) {
                    size_t slot = 0;
                    for (; slot < merged.size(); slot++) {
                        bool agree = true;
                        for (auto [node, value] : cubes[i]) {
                            int8_t held = merged[slot][m.free_index[CAPTURE][node]];
                            if (held >= 0 && held != value) { agree = false; break; }
                        }
                        if (agree) break;
                    }
                    if (slot == merged.size()) merged.emplace_back(free_count, -1);
                    for (auto [node, value] : cubes[i]) merged[slot][m.free_index[CAPTURE][node]] = value;
                    targets.push_back(work[i]);
                    found++;
                } else if (result[i] == 0) {
                    fault.klass = free_result[i] == 0 ? RE : AU;
                    untestable++;
                } else {
                    fault.klass = AB;
                    aborted++;
                }
            }
            for (auto &cube : merged) {
                Pattern p = random_pattern(CAPTURE);
                for (size_t k = 0; k < free_count; k++)
                    if (cube[k] >= 0) p.values[k] = cube[k];
                block_patterns.push_back(p);
            }
            for (size_t first = 0; first < block_patterns.size(); first += 64) {
                vector<Pattern> chunk(block_patterns.begin() + first,
                                      block_patterns.begin() + min(block_patterns.size(), first + 64));
                run_block(chunk, "search");
            }
            for (int target : targets)
                if (m.faults[target].klass != DT) { m.faults[target].klass = ND; missed++; }
        }
        printf("search at %d backtracks: %d faults searched, %d tests, %d untestable, %d aborted, %d tests that missed, %.1f s\n",
               limit, searched, found, untestable, aborted, missed, seconds_since(start));
        fflush(stdout);
        };
    search(options.backtracks);

    // compaction: reverse order fault simulation
    {
        vector<int> order_capture, order_reset;
        for (size_t p = 0; p < patterns.size(); p++)
            (patterns[p].mode == CAPTURE ? order_capture : order_reset).push_back(p);
        vector<int> credit(patterns.size(), 0);
        vector<int> pending;
        for (size_t i = 0; i < m.faults.size(); i++)
            if (m.faults[i].klass == DT) pending.push_back(i);
        vector<int> new_pattern(m.faults.size(), -1);
        for (auto *order : {&order_reset, &order_capture}) {
            for (int end = order->size(); end > 0 && !pending.empty(); end -= 64) {
                int begin = max(0, end - 64);
                vector<Pattern> chunk;
                for (int k = begin; k < end; k++) chunk.push_back(patterns[(*order)[k]]);
                Block block;
                simulate_good(m, chunk, 0, chunk.size(), block);
                vector<uint64_t> detected;
                simulate_faults(m, block, pending, detected, simulators, true);
                vector<int> still;
                for (size_t i = 0; i < pending.size(); i++) {
                    if (!detected[i]) { still.push_back(pending[i]); continue; }
                    int last = 63 - __builtin_clzll(detected[i]);
                    int pattern = (*order)[begin + last];
                    credit[pattern]++;
                    new_pattern[pending[i]] = pattern;
                }
                pending.swap(still);
            }
        }
        if (!pending.empty()) fail("compaction lost " + to_string(pending.size()) + " detected faults");
        vector<Pattern> kept;
        vector<int> renumber(patterns.size(), -1);
        // capture patterns first, then reset patterns, each in their original order
        for (int pass = 0; pass < 2; pass++)
            for (size_t p = 0; p < patterns.size(); p++)
                if (credit[p] && (patterns[p].mode == CAPTURE) == (pass == 0)) {
                    renumber[p] = kept.size();
                    kept.push_back(patterns[p]);
                }
        for (size_t i = 0; i < m.faults.size(); i++)
            if (m.faults[i].klass == DT) m.faults[i].pattern = renumber[new_pattern[i]];
        printf("compaction: %zu of %zu patterns kept, %.1f s\n", kept.size(), patterns.size(), seconds_since(start));
        patterns.swap(kept);
    }

    // expected responses and output files
    {
        ofstream out(options.out + ".patterns");
        out << "patterns " << patterns.size() << "\n";
        for (size_t first = 0; first < patterns.size(); first += 64) {
            int count = min<size_t>(64, patterns.size() - first);
            // a block holds one mode
            int mode = patterns[first].mode;
            int same = 1;
            while (same < count && patterns[first + same].mode == mode) same++;
            count = same;
            Block block;
            simulate_good(m, patterns, first, count, block);
            for (int p = 0; p < count; p++) {
                const Pattern &pattern = patterns[first + p];
                out << (mode == CAPTURE ? "C " : "R ");
                for (size_t i = 0; i < m.pi_node.size(); i++) {
                    int node = m.pi_node[i];
                    int s = m.source[mode][node];
                    char c = s == SRC_FREE ? '0' + pattern.values[m.free_index[mode][node]] :
                             s == SRC_0 ? '0' : s == SRC_1 ? '1' : 'X';
                    out << c;
                }
                out << " ";
                for (size_t f = 0; f < m.flop_q.size(); f++)
                    out << (char)('0' + pattern.values[m.free_index[mode][m.flop_q[f]]]);
                auto level = [&](int node) {
                    uint64_t bit = 1ULL << p;
                    return (block.h[node] & bit) ? '1' : (block.l[node] & bit) ? '0' : 'X';
                };
                out << " ";
                for (size_t f = 0; f < m.flop_obs.size(); f++) out << level(m.flop_obs[f]);
                out << " ";
                for (int node : m.observe[CAPTURE])
                    if (!m.is_observed[RESET][node]) out << (mode == CAPTURE ? level(node) : 'X');
                out << "\n";
            }
            first -= 64 - count;
        }
        ofstream classes(options.out + ".classes");
        for (auto &fault : m.faults) {
            int klass = fault.klass == UNTRIED ? ND : fault.klass;
            classes << fault.id << " " << CLASS_NAMES[klass] << " " << fault.pattern << "\n";
        }
        int counts[9] = {0};
        for (auto &fault : m.faults) counts[fault.klass == UNTRIED ? ND : fault.klass]++;
        printf("classes:");
        for (int k = 1; k < 9; k++) printf(" %s %d", CLASS_NAMES[k], counts[k]);
        printf("\npatterns: %zu, %.1f s\n", patterns.size(), seconds_since(start));
    }
    return 0;
}
