import pytest

from jessamine.feeds import Feed, FeedError, Strap, bumps, find_feeds

DBU = 1000


def m6(net, x0_um, x1_um, y_um, width_um=0.288):
    half = round(width_um * DBU / 2)
    y = round(y_um * DBU)
    return Strap(net, "M6", (round(x0_um * DBU), y - half, round(x1_um * DBU), y + half))


def die(width_um, height_um=None):
    return (0, 0, round(width_um * DBU), round((height_um or width_um) * DBU))


def centres_um(points):
    return sorted((x / DBU, y / DBU) for x, y in points)


def test_lattices_start_away_from_the_die_origin():
    assert centres_um(bumps(die(120), "power", DBU)) == [(25, 25), (25, 75), (75, 25), (75, 75)]
    assert centres_um(bumps(die(120), "ground", DBU)) == [(50, 50), (50, 100), (100, 50), (100, 100)]


def test_pad_at_die_edge():
    # the VSS pad at (50, 50) um reaches 58 um, past the 55 um die edge; its straps inside the die still feed
    straps = [
        m6("VDD", 1, 54, 22.0),
        m6("VSS", 1, 54, 45.0),
        m6("VSS", 1, 54, 52.0),
        m6("VSS", 1, 54, 40.0),
    ]
    feeds = sorted(find_feeds(straps, die(55), DBU), key=lambda feed: (feed.net, feed.y_um))
    assert feeds == [
        Feed("VDD", 25.0, 25.0, "M6", 25.0, 22.0),
        Feed("VSS", 50.0, 50.0, "M6", 50.0, 45.0),
        Feed("VSS", 50.0, 50.0, "M6", 50.0, 52.0),
    ]


def test_strap_ending_inside_the_pad_is_fed_at_its_end():
    # the strap stops at x = 20 um inside the VDD pad (17 to 33 um), so its nearest point is its end, not x = 25 um
    straps = [m6("VDD", 1, 20, 30.0), m6("VSS", 1, 59, 50.0)]
    (feed,) = [feed for feed in find_feeds(straps, die(60), DBU) if feed.net == "VDD"]
    assert (feed.bump_x_um, feed.bump_y_um, feed.layer, feed.y_um) == (25.0, 25.0, "M6", 30.0)
    assert 20.0 - 0.144 <= feed.x_um <= 20.0


def test_strap_of_the_other_net_feeds_nothing():
    straps = [m6("VDD", 1, 59, 25.0), m6("VDD", 1, 59, 50.0), m6("VSS", 1, 59, 50.4)]
    feeds = find_feeds(straps, die(60), DBU)
    assert {(feed.net, feed.y_um) for feed in feeds} == {("VDD", 25.0), ("VSS", 50.4)}


def test_net_without_feed_is_an_error():
    # the only VSS strap runs 20 um below the VSS pad
    straps = [m6("VDD", 1, 59, 25.0), m6("VSS", 1, 59, 30.0)]
    with pytest.raises(FeedError, match="VSS"):
        find_feeds(straps, die(60), DBU)


def test_die_without_ground_bump_is_an_error():
    # a 45 um die holds no VSS bump centre at all
    straps = [m6("VDD", 1, 44, 25.0), m6("VSS", 1, 44, 40.0)]
    with pytest.raises(FeedError, match="VSS"):
        find_feeds(straps, die(45), DBU)
