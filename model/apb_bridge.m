-- CONSTANTS

const
  CLK_PER_PCLK_MIN : 11;
  CLK_PER_PCLK_MAX : 12;
  RESET_PCLK_EDGES : 4;
  SERVED_PCLK_EDGE : 6;
  ACCESS_PCLK_EDGES_MAX : 8;

type
  apb_phase_t : enum { APB_IDLE, APB_SETUP, APB_ACCESS };
  bridge_state_t : enum { BRIDGE_IDLE, BRIDGE_WAIT };
  tag_t : 0..3;
  clk_count_t : 0..CLK_PER_PCLK_MAX;
  hold_t : 0..RESET_PCLK_EDGES;
  released_t : 0..SERVED_PCLK_EDGE;
  access_count_t : 0..ACCESS_PCLK_EDGES_MAX;
  sync_t : array [1..2] of boolean;

var
  -- PORTS
  presetn_low : boolean;
  rst_low : boolean;
  presetn_hold : hold_t;
  rst_hold : hold_t;
  released_edges : released_t;

  -- APB MASTER
  apb_phase : apb_phase_t;
  apb_tag : tag_t;
  apb_next_tag : tag_t;

  -- PCLK SIDE
  -- Each side stays blocked until its own reset, passed to the other side and back, has ended there too.
  p_reset_sync : sync_t;
  p_reset : boolean;
  p_core_reset_sync : sync_t;
  p_ack_sync : sync_t;
  p_reset_echo_sync : sync_t;
  p_request : boolean;
  p_state : bridge_state_t;
  p_tag : tag_t;

  -- CORE SIDE
  c_reset_sync : sync_t;
  c_reset : boolean;
  c_apb_reset_sync : sync_t;
  c_request_sync : sync_t;
  c_reset_echo_sync : sync_t;
  c_ack : boolean;

  -- SAMPLING WINDOWS
  -- A flag is set when its signal changed so recently that the next edge of the receiving clock can still
  -- capture the old value in its first synchronizer stage.
  clk_edges : clk_count_t;
  presetn_recent : boolean;
  rst_recent : boolean;
  p_reset_recent : boolean;
  p_request_recent : boolean;
  c_reset_recent : boolean;
  c_ack_recent : boolean;
  c_apb_reset_recent : boolean;
  p_core_reset_recent : boolean;

  -- CHECKS
  core_done : boolean;
  must_succeed : boolean;
  access_edges : access_count_t;

-- SYNCHRONIZER STAGE

function capture(source : boolean; held : boolean; recent : boolean; late : boolean) : boolean;
begin
  if recent & late then
    return held;
  end;
  return source;
end;

-- PCLK EDGE

ruleset start : boolean; late_presetn : boolean; late_core : boolean; late_ack : boolean;
        late_echo : boolean do
  rule "pclk edge"
    clk_edges >= CLK_PER_PCLK_MIN
    & (presetn_recent | !late_presetn)
    & (c_reset_recent | !late_core)
    & (c_ack_recent | !late_ack)
    & (c_apb_reset_recent | !late_echo)
  ==>
  var
    reset_any : boolean;
    ready : boolean;
    old_request : boolean;
    old_reset : boolean;
    old_core_reset : boolean;
  begin
    old_core_reset := p_core_reset_sync[2];
    reset_any := p_reset | p_core_reset_sync[2] | p_reset_echo_sync[2];
    ready := reset_any | (p_state = BRIDGE_WAIT & p_ack_sync[2] = p_request);
    old_request := p_request;
    old_reset := p_reset;

    -- bridge side
    if reset_any then
      p_request := false;
      p_state := BRIDGE_IDLE;
    elsif p_state = BRIDGE_WAIT then
      if p_ack_sync[2] = p_request then
        if apb_phase != APB_ACCESS then
          error "acknowledge without an access phase";
        end;
        p_state := BRIDGE_IDLE;
      end;
    else
      if p_ack_sync[2] != p_request then
        error "acknowledge while the bridge is idle";
      end;
      if apb_phase != APB_IDLE then
        p_request := !p_request;
        p_tag := apb_tag;
        p_state := BRIDGE_WAIT;
      end;
    end;

    -- APB master
    switch apb_phase
    case APB_IDLE:
      if start then
        apb_phase := APB_SETUP;
        apb_tag := apb_next_tag;
        apb_next_tag := (apb_next_tag + 1) % 4;
        core_done := false;
      end;
    case APB_SETUP:
      apb_phase := APB_ACCESS;
      must_succeed := !presetn_low & !rst_low & released_edges + 1 >= SERVED_PCLK_EDGE;
      access_edges := 0;
    case APB_ACCESS:
      if access_edges = ACCESS_PCLK_EDGES_MAX then
        error "access phase too long";
      end;
      access_edges := access_edges + 1;
      if ready then
        if !reset_any & !core_done then
          error "access completed without its core access";
        end;
        if reset_any & must_succeed then
          error "access after both resets ended answered with apb_slverr";
        end;
        apb_phase := APB_IDLE;
        undefine apb_tag;
        undefine core_done;
        undefine must_succeed;
        undefine access_edges;
      end;
    end;

    -- synchronizer shifts
    p_reset := p_reset_sync[2];
    p_reset_sync[2] := p_reset_sync[1];
    p_reset_sync[1] := capture(presetn_low, p_reset_sync[1], presetn_recent, late_presetn);
    p_core_reset_sync[2] := p_core_reset_sync[1];
    p_core_reset_sync[1] := capture(c_reset, p_core_reset_sync[1], c_reset_recent, late_core);
    p_ack_sync[2] := p_ack_sync[1];
    p_ack_sync[1] := capture(c_ack, p_ack_sync[1], c_ack_recent, late_ack);
    p_reset_echo_sync[2] := p_reset_echo_sync[1];
    p_reset_echo_sync[1] := capture(c_apb_reset_sync[2], p_reset_echo_sync[1], c_apb_reset_recent, late_echo);
    p_core_reset_recent := p_core_reset_sync[2] != old_core_reset;
    c_apb_reset_recent := false;

    -- windows and counts
    presetn_recent := false;
    c_reset_recent := false;
    c_ack_recent := false;
    p_request_recent := p_request != old_request;
    p_reset_recent := p_reset != old_reset;
    clk_edges := 0;
    if presetn_low & presetn_hold < RESET_PCLK_EDGES then
      presetn_hold := presetn_hold + 1;
    end;
    if rst_low & rst_hold < RESET_PCLK_EDGES then
      rst_hold := rst_hold + 1;
    end;
    if !presetn_low & !rst_low & released_edges < SERVED_PCLK_EDGE then
      released_edges := released_edges + 1;
    end;
  end;
end;

-- CLK EDGE

ruleset late_rst : boolean; late_apb_reset : boolean; late_request : boolean; late_echo : boolean do
  rule "clk edge"
    clk_edges < CLK_PER_PCLK_MAX
    & (rst_recent | !late_rst)
    & (p_reset_recent | !late_apb_reset)
    & (p_request_recent | !late_request)
    & (p_core_reset_recent | !late_echo)
  ==>
  var
    old_ack : boolean;
    old_reset : boolean;
    old_apb_reset : boolean;
  begin
    old_apb_reset := c_apb_reset_sync[2];
    old_ack := c_ack;
    old_reset := c_reset;

    -- bridge side
    if c_reset | c_apb_reset_sync[2] | c_reset_echo_sync[2] then
      c_ack := false;
    elsif c_request_sync[2] != c_ack then
      if apb_phase = APB_IDLE then
        error "core access without an APB access";
      end;
      if core_done then
        error "core access replayed";
      end;
      if p_tag != apb_tag then
        error "core access carries another access";
      end;
      core_done := true;
      c_ack := c_request_sync[2];
    end;

    -- synchronizer shifts
    c_reset := c_reset_sync[2];
    c_reset_sync[2] := c_reset_sync[1];
    c_reset_sync[1] := capture(rst_low, c_reset_sync[1], rst_recent, late_rst);
    c_apb_reset_sync[2] := c_apb_reset_sync[1];
    c_apb_reset_sync[1] := capture(p_reset, c_apb_reset_sync[1], p_reset_recent, late_apb_reset);
    c_request_sync[2] := c_request_sync[1];
    c_request_sync[1] := capture(p_request, c_request_sync[1], p_request_recent, late_request);
    c_reset_echo_sync[2] := c_reset_echo_sync[1];
    c_reset_echo_sync[1] := capture(p_core_reset_sync[2], c_reset_echo_sync[1], p_core_reset_recent, late_echo);
    c_apb_reset_recent := c_apb_reset_sync[2] != old_apb_reset;
    p_core_reset_recent := false;

    -- windows and counts
    rst_recent := false;
    p_reset_recent := false;
    p_request_recent := false;
    c_ack_recent := c_ack != old_ack;
    c_reset_recent := c_reset != old_reset;
    clk_edges := clk_edges + 1;
  end;
end;

-- RESET PORTS

rule "presetn asserted"
  !presetn_low
==>
begin
  presetn_low := true;
  presetn_recent := true;
  presetn_hold := 0;
  released_edges := 0;
  if apb_phase = APB_ACCESS then
    must_succeed := false;
  end;
end;

rule "presetn released"
  presetn_low & presetn_hold = RESET_PCLK_EDGES
==>
begin
  presetn_low := false;
  presetn_recent := true;
  undefine presetn_hold;
  released_edges := 0;
end;

rule "rst_n asserted"
  !rst_low
==>
begin
  rst_low := true;
  rst_recent := true;
  rst_hold := 0;
  released_edges := 0;
  if apb_phase = APB_ACCESS then
    must_succeed := false;
  end;
end;

rule "rst_n released"
  rst_low & rst_hold = RESET_PCLK_EDGES
==>
begin
  rst_low := false;
  rst_recent := true;
  undefine rst_hold;
  released_edges := 0;
end;

-- POWER-UP

-- Both resets are asserted at power-up and have reached both sides. Every other flop of the bridge starts at
-- either value.
ruleset request : boolean; ack : boolean; waiting : boolean; tag : tag_t;
        request_sync : boolean; ack_sync : boolean do
  startstate
  begin
    presetn_low := true;
    rst_low := true;
    presetn_hold := 0;
    rst_hold := 0;
    released_edges := 0;

    apb_phase := APB_IDLE;
    apb_next_tag := 0;

    p_reset_sync[1] := true;
    p_reset_sync[2] := true;
    p_reset := true;
    p_core_reset_sync[1] := true;
    p_core_reset_sync[2] := true;
    p_ack_sync[1] := ack_sync;
    p_ack_sync[2] := ack_sync;
    p_reset_echo_sync[1] := true;
    p_reset_echo_sync[2] := true;
    c_reset_echo_sync[1] := true;
    c_reset_echo_sync[2] := true;
    c_apb_reset_recent := false;
    p_core_reset_recent := false;
    p_request := request;
    p_state := waiting ? BRIDGE_WAIT : BRIDGE_IDLE;
    p_tag := tag;

    c_reset_sync[1] := true;
    c_reset_sync[2] := true;
    c_reset := true;
    c_apb_reset_sync[1] := true;
    c_apb_reset_sync[2] := true;
    c_request_sync[1] := request_sync;
    c_request_sync[2] := request_sync;
    c_ack := ack;

    clk_edges := 0;
    presetn_recent := false;
    rst_recent := false;
    p_reset_recent := false;
    p_request_recent := false;
    c_reset_recent := false;
    c_ack_recent := false;
  end;
end;

-- PROPERTIES

invariant "bridge waits only for an access"
  p_state = BRIDGE_WAIT & !p_reset & !p_core_reset_sync[2] & !p_reset_echo_sync[2] -> apb_phase = APB_ACCESS;

liveness "every access completes"
  apb_phase = APB_IDLE;
